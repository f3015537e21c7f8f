module rbf_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        adc_valid_in,
    input  logic        adc_start_in,
    input  logic [11:0] adc_data_in,
    input  logic        line_start,
    input  logic        line_prime,
    input  logic        line_first,
    input  logic        line_output,
    input  logic        line_late,
    input  logic        line_copy,
    input  logic        bus_write,
    input  logic [3:0]  bus_address,
    input  logic [15:0] bus_data,
    output logic [15:0] read_data,
    output logic [17:0] term0,
    output logic [17:0] term1,
    output logic        range_error
);

    localparam logic [1:0] KIND_NONE = 2'd0;
    localparam logic [1:0] KIND_TOP = 2'd1;
    localparam logic [1:0] KIND_MIDDLE = 2'd2;
    localparam logic [1:0] KIND_BOTTOM = 2'd3;

    typedef struct packed {
        logic [1:0] kind;
        logic       line;
        logic       shift;
        logic       odd;
        logic [2:0] phase;
    } tag_t;

    // second input stage, equal for valid, start and data
    logic        sample_valid;
    logic        sample_start;
    logic [11:0] sample_data;
    logic [1:0]  phase;
    logic [3:0]  slot;

    // clock of the period, counted and one-hot, the one-hot copy spares the focus a decoder
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_start <= 1'b0;
            phase <= '0;
            slot <= 4'b0001;
        end else begin
            sample_valid <= adc_valid_in;
            sample_start <= adc_start_in;
            phase <= adc_valid_in ? 2'd0 : phase + 2'd1;
            slot <= adc_valid_in ? 4'b0001 : {slot[2:0], slot[3]};
        end
    end

    always_ff @(posedge clk) begin
        sample_data <= adc_data_in;
    end

    // period marks from the line controller
    logic period_start;
    logic period_prime;
    logic period_first;
    logic period_output;
    logic period_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_start <= 1'b0;
            period_prime <= 1'b0;
            period_first <= 1'b0;
            period_output <= 1'b0;
            period_late <= 1'b0;
        end else begin
            period_start <= line_start;
            period_prime <= line_prime;
            period_first <= line_first;
            period_output <= line_output;
            period_late <= line_late;
        end
    end

    // configuration
    logic [40:0] start_position;
    logic [28:0] start_rate;
    logic [31:0] acceleration;
    logic [15:0] steer0;
    logic [15:0] steer1;
    logic [7:0]  weight;
    logic [12:0] aperture;

    rbf_chan_regs u_regs (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_data(bus_data),
        .copy(line_copy),
        .read_data(read_data),
        .start_position(start_position),
        .start_rate(start_rate),
        .acceleration(acceleration),
        .steer0(steer0),
        .steer1(steer1),
        .weight(weight),
        .aperture(aperture)
    );

    // focus
    logic [12:0] write_count;
    logic [8:0]  top0;
    logic [8:0]  top1;
    logic        odd0;
    logic        odd1;
    logic [2:0]  phase0;
    logic [2:0]  phase1;
    logic        shift0;
    logic        shift1;

    rbf_focus u_focus (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .slot(slot),
        .slot_restart(adc_valid_in),
        .sample_valid(sample_valid),
        .sample_start(sample_start),
        .line_start(period_start),
        .line_output(period_output),
        .start_position(start_position),
        .start_rate(start_rate),
        .acceleration(acceleration),
        .steer0(steer0),
        .steer1(steer1),
        .write_count(write_count),
        .top0(top0),
        .top1(top1),
        .odd0(odd0),
        .odd1(odd1),
        .phase0(phase0),
        .phase1(phase1),
        .shift0(shift0),
        .shift1(shift1),
        .range_error(range_error)
    );

    // slot requests: 0 write, 1 line 0, 2 line 1, 3 refill while priming
    logic       next_enable;
    logic       next_write;
    logic [8:0] next_address;
    logic       next_odd;
    tag_t       next_tag;
    logic       line_read;

    assign line_read = period_prime || period_first || period_output;

    always_comb begin
        next_enable = 1'b0;
        next_write = 1'b0;
        next_address = write_count[9:1];
        next_odd = write_count[0];
        next_tag = '0;
        case (phase)
            2'd0: begin
                next_enable = sample_valid;
                next_write = sample_valid;
            end
            2'd1: begin
                next_enable = line_read;
                next_address = period_prime ? top0 - 9'd2 : top0;
                next_tag.kind = period_prime ? KIND_BOTTOM : KIND_TOP;
                next_tag.line = 1'b0;
                next_tag.shift = shift0 && period_output && !period_first;
                next_tag.odd = odd0;
                next_tag.phase = phase0;
            end
            2'd2: begin
                next_enable = line_read;
                next_address = period_prime ? top1 - 9'd2 : top1;
                next_tag.kind = period_prime ? KIND_BOTTOM : KIND_TOP;
                next_tag.line = 1'b1;
                next_tag.shift = shift1 && period_output && !period_first;
                next_tag.odd = odd1;
                next_tag.phase = phase1;
            end
            default: begin
                next_enable = period_prime || period_first;
                next_address = period_prime ? top0 - 9'd1 : top1 - 9'd1;
                next_tag.kind = KIND_MIDDLE;
                next_tag.line = !period_prime;
            end
        endcase
        if (!next_enable) begin
            next_tag.kind = KIND_NONE;
        end
    end

    // request registers drive the macro pins directly
    logic        memory_enable;
    logic        memory_write;
    logic        memory_read;
    logic [8:0]  memory_address;
    logic        memory_odd;
    logic [11:0] memory_data;
    logic [31:0] memory_out;
    tag_t        request_tag;
    tag_t        access_tag;
    tag_t        capture_tag;
    logic [23:0] capture;

    // The macro's controls have no asynchronous clear, so that a core reset changes them only at a
    // clock edge. In reset the slot requests are idle, and the next edge takes that.
    always_ff @(posedge clk) begin
        memory_enable <= next_enable;
        memory_write <= next_write;
        memory_read <= next_enable && !next_write;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_tag <= '0;
            access_tag <= '0;
            capture_tag <= '0;
        end else begin
            request_tag <= next_tag;
            access_tag <= request_tag;
            capture_tag <= access_tag;
        end
    end

    always_ff @(posedge clk) begin
        memory_address <= next_address;
        memory_odd <= next_odd;
        memory_data <= sample_data;
    end

    rbf_sram u_sram (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .read(memory_read),
        .address(memory_address),
        .data_in({4'd0, memory_data, 4'd0, memory_data}),
        .mask({4'd0, {12{memory_odd}}, 4'd0, {12{!memory_odd}}}),
        .data_out(memory_out)
    );

    // read data arrive late in the clock, so they go into this register with nothing in front
    always_ff @(posedge clk) begin
        capture <= {memory_out[27:16], memory_out[11:0]};
    end

    // windows and filters
    logic [11:0] window_sample0;
    logic [11:0] window_sample1;
    logic [2:0]  window_phase0;
    logic [2:0]  window_phase1;
    logic [1:0]  tap0;
    logic [1:0]  tap1;
    logic [13:0] filtered0;
    logic [13:0] filtered1;

    assign tap0 = phase - 2'd1;
    assign tap1 = phase - 2'd2;

    rbf_window u_window0 (
        .clk(clk),
        .scan_en(scan_en),
        .load_top(capture_tag.kind == KIND_TOP && !capture_tag.line),
        .load_middle(capture_tag.kind == KIND_MIDDLE && !capture_tag.line),
        .load_bottom(capture_tag.kind == KIND_BOTTOM && !capture_tag.line),
        .shift(capture_tag.shift),
        .odd(capture_tag.odd),
        .phase_in(capture_tag.phase),
        .word(capture),
        .tap(tap0),
        .sample(window_sample0),
        .phase_out(window_phase0)
    );

    rbf_window u_window1 (
        .clk(clk),
        .scan_en(scan_en),
        .load_top(capture_tag.kind == KIND_TOP && capture_tag.line),
        .load_middle(capture_tag.kind == KIND_MIDDLE && capture_tag.line),
        .load_bottom(capture_tag.kind == KIND_BOTTOM && capture_tag.line),
        .shift(capture_tag.shift),
        .odd(capture_tag.odd),
        .phase_in(capture_tag.phase),
        .word(capture),
        .tap(tap1),
        .sample(window_sample1),
        .phase_out(window_phase1)
    );

    rbf_fir u_fir0 (
        .clk(clk),
        .sample(window_sample0),
        .phase(window_phase0),
        .tap(tap0),
        .result(filtered0)
    );

    rbf_fir u_fir1 (
        .clk(clk),
        .sample(window_sample1),
        .phase(window_phase1),
        .tap(tap1),
        .result(filtered1)
    );

    // apodization and truncation
    logic [21:0] product;

    rbf_apod u_apod (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .phase(phase),
        .line_start(period_start),
        .line_late(period_late),
        .aperture(aperture),
        .weight(weight),
        .line0(filtered0),
        .line1(filtered1),
        .product(product)
    );

    rbf_trunc u_trunc (
        .clk(clk),
        .product(product),
        .line0(term0),
        .line1(term1)
    );

endmodule
