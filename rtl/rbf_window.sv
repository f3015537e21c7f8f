module rbf_window (
    input  logic        clk,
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

    // words t-2, t-1 and t, each holding the even sample low and the odd sample high
    always_ff @(posedge clk) begin
        if (load_top) begin
            top <= word;
            top_odd <= odd;
            phase_out <= phase_in;
            if (shift) begin
                middle <= top;
                bottom <= middle;
            end
        end
        if (load_middle) begin
            middle <= word;
        end
        if (load_bottom) begin
            bottom <= word;
        end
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
