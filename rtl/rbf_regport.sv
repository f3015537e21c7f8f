module rbf_regport (
    input  logic        port_clk,
    input  logic        port_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_data,
    input  logic [15:0] read_data
);

    // port side
    logic        core_ready;
    logic        core_ack;
    logic        request;
    logic        answered;
    logic        held_write;
    logic [7:0]  held_address;
    logic [15:0] held_data;
    logic        take;
    logic        answer;
    logic        core_request;
    logic [1:0]  stage;
    logic        acknowledge;
    logic [15:0] core_read;

    // the core reset reaches this side only through the synchronizer, so reg_ack moves on port_clk edges
    rbf_sync u_core_ready (
        .clk(port_clk),
        .rst_n(1'b1),
        .data_in(core_rst_n),
        .data_out(core_ready)
    );

    assign take = core_ready && !request && !reg_ack && !answered && reg_req && !core_ack;
    assign answer = core_ready && request && !reg_ack && !answered && reg_req && core_ack;

    // A port reset leaves the request to the core standing, so that an access taken before it is
    // performed once and acknowledged once. The request is withdrawn once reg_req is low and the
    // core has answered, or at once in a port reset.
    always_ff @(posedge port_clk) begin
        if (!core_ready) begin
            request <= 1'b0;
        end else if (take && port_rst_n) begin
            request <= 1'b1;
        end else if (!reg_req && (reg_ack || answered || core_ack || !port_rst_n)) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            reg_ack <= 1'b0;
        end else if (!core_ready) begin
            reg_ack <= 1'b0;
        end else if (answer) begin
            reg_ack <= 1'b1;
        end else if (!request && !core_ack) begin
            reg_ack <= 1'b0;
        end
    end

    // Set once the sequencer has sampled reg_ack high, and cleared only by reg_req low, so that
    // no reset lets a request that was acknowledged be taken or answered again. No reset.
    always_ff @(posedge port_clk) begin
        if (!reg_req) begin
            answered <= 1'b0;
        end else if (reg_ack && request) begin
            answered <= 1'b1;
        end
    end

    // address, data and read data have no reset
    always_ff @(posedge port_clk) begin
        if (take) begin
            held_write <= reg_write;
            held_address <= reg_addr;
            held_data <= reg_wdata;
        end
        if (answer && port_rst_n && !held_write) begin
            reg_rdata <= core_read;
        end
    end

    // core side
    rbf_sync u_request (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .data_in(request),
        .data_out(core_request)
    );

    // no port reset, so that take waits for the core to drop an acknowledge begun before the reset
    rbf_sync u_ack (
        .clk(port_clk),
        .rst_n(1'b1),
        .data_in(acknowledge),
        .data_out(core_ack)
    );

    // idle, copy taken, bus stage, acknowledged
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage <= 2'd0;
            access_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access_valid <= stage == 2'd0 && core_request;
            acknowledge <= stage == 2'd2 || (stage == 2'd3 && core_request);
            case (stage)
                2'd0: stage <= core_request ? 2'd1 : 2'd0;
                2'd1: stage <= 2'd2;
                2'd2: stage <= 2'd3;
                default: stage <= core_request ? 2'd3 : 2'd0;
            endcase
        end
    end

    always_ff @(posedge core_clk) begin
        if (stage == 2'd0 && core_request) begin
            access_write <= held_write;
            access_address <= held_address;
            access_data <= held_data;
        end
        if (stage == 2'd2) begin
            core_read <= read_data;
        end
    end

endmodule
