module rbf_window (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load_top,
    input  logic        load_middle,
    input  logic        load_bottom,
    input  logic        shift,
    input  logic        odd,
    input  logic [2:0]  phase_in,
    input  logic [23:0] word,
    input  logic [1:0]  tap,
    output logic [11:0] sample,
    output logic [2:0]  phase_out
);

    logic [23:0] bottom;
    logic [23:0] middle;
    logic [23:0] top;
    logic        top_odd;
    logic [2:0]  index;
    logic        top_clk;
    logic        middle_clk;
    logic        bottom_clk;

    // each word is clocked only when it loads or shifts
    rbf_clock_gate u_top_gate (
        .clk(clk),
        .enable(load_top),
        .scan_en(scan_en),
        .gated_clk(top_clk)
    );

    rbf_clock_gate u_middle_gate (
        .clk(clk),
        .enable((load_top && shift) || load_middle),
        .scan_en(scan_en),
        .gated_clk(middle_clk)
    );

    rbf_clock_gate u_bottom_gate (
        .clk(clk),
        .enable((load_top && shift) || load_bottom),
        .scan_en(scan_en),
        .gated_clk(bottom_clk)
    );

    // words t-2, t-1 and t, each holding the even sample low and the odd sample high
    always_ff @(posedge top_clk) begin
        top <= word;
        top_odd <= odd;
        phase_out <= phase_in;
    end

    always_ff @(posedge middle_clk) begin
        middle <= load_middle ? word : top;
    end

    always_ff @(posedge bottom_clk) begin
        bottom <= load_bottom ? word : middle;
    end

    // tap k takes sample 4 + odd - k, newest first
    assign index = 3'd4 + {2'd0, top_odd} - {1'b0, tap};

    always_comb begin
        case (index)
            3'd0: sample = bottom[11:0];
            3'd1: sample = bottom[23:12];
            3'd2: sample = middle[11:0];
            3'd3: sample = middle[23:12];
            3'd4: sample = top[11:0];
            default: sample = top[23:12];
        endcase
    end

endmodule
