module rbf_slice #(
    parameter int CHANNELS = 6
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   adc_valid,
    input  logic                   adc_start,
    input  logic [12*CHANNELS-1:0] adc_data,
    input  logic                   psum_in_valid,
    input  logic [47:0]            psum_in,
    output logic                   psum_out_valid,
    output logic [47:0]            psum_out,
    input  logic                   port_clk,
    input  logic                   port_rst_n,
    input  logic                   reg_req,
    input  logic                   reg_write,
    input  logic [7:0]             reg_addr,
    input  logic [15:0]            reg_wdata,
    output logic                   reg_ack,
    output logic [15:0]            reg_rdata,
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [7:0]             scan_in,
    output logic [7:0]             scan_out
);

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    // resets
    logic core_reset_n;
    logic port_reset_n;

    rbf_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_reset_n)
    );

    rbf_reset_sync u_port_reset (
        .clk(port_clk),
        .rst_in_n(port_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(port_reset_n)
    );

    // first input stage at the pins
    logic                   sample_valid;
    logic                   sample_start;
    logic [12*CHANNELS-1:0] sample_data;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sample_valid <= 1'b0;
            sample_start <= 1'b0;
        end else begin
            sample_valid <= adc_valid;
            sample_start <= adc_start;
        end
    end

    always_ff @(posedge core_clk) begin
        sample_data <= adc_data;
    end

    // register port
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [15:0] access_data;
    logic [15:0] read_data;

    rbf_regport u_regport (
        .port_clk(port_clk),
        .port_rst_n(port_reset_n),
        .core_clk(core_clk),
        .core_rst_n(core_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .read_data(read_data)
    );

    logic                   take;
    logic                   commit;
    logic                   chain_head;
    logic [12:0]            shadow_delay;
    logic [13:0]            shadow_length;
    logic [CHANNELS-1:0]    bus_write;
    logic [3:0]             bus_address;
    logic [15:0]            bus_data;
    logic [16*CHANNELS-1:0] channel_read_data;
    logic                   early_event;
    logic                   range_event;
    logic                   empty_event;
    logic                   full_event;
    logic [15:0]            line_count;

    rbf_regfile #(
        .CHANNELS(CHANNELS)
    ) u_regfile (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_data(access_data),
        .take(take),
        .early_event(early_event),
        .range_event(range_event),
        .empty_event(empty_event),
        .full_event(full_event),
        .line_count(line_count),
        .channel_read_data(channel_read_data),
        .commit(commit),
        .chain_head(chain_head),
        .shadow_delay(shadow_delay),
        .shadow_length(shadow_length),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_data(bus_data),
        .read_data(read_data)
    );

    // line control
    logic                line_start;
    logic                line_prime;
    logic                line_first;
    logic                line_output;
    logic                line_late;
    logic                line_copy;
    logic                push;
    logic [CHANNELS-1:0] channel_errors;

    rbf_line #(
        .CHANNELS(CHANNELS)
    ) u_line (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .sample_valid(sample_valid),
        .sample_start(sample_start),
        .commit(commit),
        .shadow_delay(shadow_delay),
        .shadow_length(shadow_length),
        .channel_errors(channel_errors),
        .take(take),
        .line_start(line_start),
        .line_prime(line_prime),
        .line_first(line_first),
        .line_output(line_output),
        .line_late(line_late),
        .line_copy(line_copy),
        .push(push),
        .early_event(early_event),
        .range_event(range_event),
        .line_count(line_count)
    );

    // channels
    logic [18*CHANNELS-1:0] terms0;
    logic [18*CHANNELS-1:0] terms1;

    for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
        rbf_channel u_channel (
            .clk(core_clk),
            .rst_n(core_reset_n),
            .scan_en(scan_en),
            .adc_valid_in(sample_valid),
            .adc_start_in(sample_start),
            .adc_data_in(sample_data[12*c +: 12]),
            .line_start(line_start),
            .line_prime(line_prime),
            .line_first(line_first),
            .line_output(line_output),
            .line_late(line_late),
            .line_copy(line_copy),
            .bus_write(bus_write[c]),
            .bus_address(bus_address),
            .bus_data(bus_data),
            .read_data(channel_read_data[16*c +: 16]),
            .term0(terms0[18*c +: 18]),
            .term1(terms1[18*c +: 18]),
            .range_error(channel_errors[c])
        );
    end

    // adder trees and the partial-sum chain
    logic [20:0] own0;
    logic [20:0] own1;

    rbf_tree #(
        .CHANNELS(CHANNELS)
    ) u_tree0 (
        .clk(core_clk),
        .terms(terms0),
        .total(own0)
    );

    rbf_tree #(
        .CHANNELS(CHANNELS)
    ) u_tree1 (
        .clk(core_clk),
        .terms(terms1),
        .total(own1)
    );

    rbf_psum u_psum (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .chain_head(chain_head),
        .psum_in_valid(psum_in_valid),
        .psum_in(psum_in),
        .own0(own0),
        .own1(own1),
        .push(push),
        .clear(take),
        .psum_out_valid(psum_out_valid),
        .psum_out(psum_out),
        .empty_event(empty_event),
        .full_event(full_event)
    );

endmodule
