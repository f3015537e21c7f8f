module rbf_regfile #(
    parameter int CHANNELS = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   access_valid,
    input  logic                   access_write,
    input  logic [7:0]             access_address,
    input  logic [15:0]            access_data,
    input  logic                   take,
    input  logic                   early_event,
    input  logic                   range_event,
    input  logic                   empty_event,
    input  logic                   full_event,
    input  logic [15:0]            line_count,
    input  logic [16*CHANNELS-1:0] channel_read_data,
    output logic                   commit,
    output logic                   chain_head,
    output logic [12:0]            shadow_delay,
    output logic [13:0]            shadow_length,
    output logic [CHANNELS-1:0]    bus_write,
    output logic [3:0]             bus_address,
    output logic [15:0]            bus_data,
    output logic [15:0]            read_data
);

    localparam logic [15:0] IDENT = 16'h5242;
    localparam logic [7:0]  REVISION = 8'h01;

    logic        global_write;
    logic        delay_clk;
    logic        length_clk;
    logic [3:0]  status;
    logic [3:0]  cleared;
    logic [3:0]  events;
    logic [3:0]  page;
    logic [3:0]  offset;

    assign page = access_address[7:4];
    assign offset = access_address[3:0];
    assign global_write = access_valid && access_write && page == 4'd0;

    // control, commit is cleared by the copy unless a write lands in the same clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
            chain_head <= 1'b0;
        end else if (global_write && offset == 4'h2) begin
            commit <= access_data[0];
            chain_head <= access_data[1];
        end else if (take) begin
            commit <= 1'b0;
        end
    end

    // line delay and length shadows, gates open in reset as in the channel banks
    rbf_clock_gate u_delay_gate (
        .clk(clk),
        .enable((global_write && offset == 4'h3) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(delay_clk)
    );

    rbf_clock_gate u_length_gate (
        .clk(clk),
        .enable((global_write && offset == 4'h4) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(length_clk)
    );

    // priming needs period 1 or later, so the delay never goes below 2
    always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_delay <= 13'd2;
        end else if (access_data[12:1] == 12'd0) begin
            shadow_delay <= 13'd2;
        end else begin
            shadow_delay <= access_data[12:0];
        end
    end

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_length <= '0;
        end else begin
            shadow_length <= access_data[13:0];
        end
    end

    // sticky status, an event wins over a clear in the same clock
    assign events = {full_event, empty_event, early_event, range_event};
    assign cleared = (global_write && offset == 4'h5) ? access_data[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~cleared) | events;
        end
    end

    // channel bus, taken into a register at each channel
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            bus_write[c] = access_valid && access_write && page == 4'(c + 1);
        end
    end

    assign bus_address = offset;
    assign bus_data = access_data;

    // read multiplexer
    always_comb begin
        read_data = 16'd0;
        if (page == 4'd0) begin
            case (offset)
                4'h0: read_data = IDENT;
                4'h1: read_data = {REVISION, 8'(CHANNELS)};
                4'h2: read_data = {14'd0, chain_head, commit};
                4'h3: read_data = {3'd0, shadow_delay};
                4'h4: read_data = {2'd0, shadow_length};
                4'h5: read_data = {12'd0, status};
                4'h6: read_data = line_count;
                default: read_data = 16'd0;
            endcase
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (page == 4'(c + 1)) begin
                read_data = channel_read_data[16*c +: 16];
            end
        end
    end

endmodule
