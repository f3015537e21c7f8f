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

    assign take = core_ready && !request && !reg_ack && reg_req && !core_ack;
    assign answer = core_ready && request && !reg_ack && core_ack;

    always_ff @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (!core_ready) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (take) begin
            request <= 1'b1;
        end else if (answer) begin
            reg_ack <= 1'b1;
        end else if (request && reg_ack && !reg_req) begin
            request <= 1'b0;
        end else if (!request && reg_ack && !core_ack) begin
            reg_ack <= 1'b0;
        end
    end

    // address, data and read data have no reset and hold while the front end is in reset
    always_ff @(posedge port_clk) begin
        if (take && port_rst_n) begin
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

    rbf_sync u_ack (
        .clk(port_clk),
        .rst_n(port_rst_n),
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
