module rbf_focus (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  slot,
    input  logic        slot_restart,
    input  logic        sample_valid,
    input  logic        sample_start,
    input  logic        line_start,
    input  logic        line_output,
    input  logic [40:0] start_position,
    input  logic [28:0] start_rate,
    input  logic [31:0] acceleration,
    input  logic [15:0] steer0,
    input  logic [15:0] steer1,
    output logic [12:0] write_count,
    output logic [8:0]  top0,
    output logic [8:0]  top1,
    output logic        odd0,
    output logic        odd1,
    output logic [2:0]  phase0,
    output logic [2:0]  phase1,
    output logic        shift0,
    output logic        shift1,
    output logic        range_error
);

    localparam logic [28:0] RATE_ONE = 29'h1000_0000;

    logic [40:0] position;
    logic [28:0] rate;
    logic [12:0] base;
    logic [15:0] offset;
    logic [12:0] address0;
    logic [12:0] address1;
    logic        range0;
    logic        range1;

    logic        step_low;
    logic        step_high;
    logic        step_position;
    logic        step_carry;
    logic [20:0] step_left;
    logic [20:0] step_right;
    logic        step_carry_in;
    logic [21:0] step_sum;
    logic [11:0] rate_high_sum;
    logic [15:0] steer;
    logic [15:0] offset_sum;
    logic [12:0] address_sum;
    logic [12:0] lag_sum;
    logic [12:0] checked;
    logic [28:0] loaded_rate;
    logic        count_clk;
    logic        rate_clk;
    logic        position_clk;
    logic        carry_clk;
    logic        offset_clk;
    logic        line0_clk;
    logic        line1_clk;

    // write count and line base, once per sample; the gate also opens in reset, as in the
    // channel banks
    rbf_clock_gate u_count_gate (
        .clk(clk),
        .enable(sample_valid || !rst_n),
        .scan_en(scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
            base <= '0;
        end else begin
            write_count <= write_count + 13'd1;
            if (sample_start) begin
                base <= write_count + 13'd2;
            end
        end
    end

    // The adder selects are registered from the next slot, so no slot decode sits
    // ahead of the carry. Low and high are separate flops to split their fanout.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_low <= 1'b0;
            step_high <= 1'b1;
            step_position <= 1'b0;
        end else begin
            step_low <= !slot_restart && (slot[0] || slot[2]);
            step_high <= slot_restart || slot[1] || slot[3];
            step_position <= !slot_restart && (slot[0] || slot[1]);
        end
    end

    // one adder steps the position in two halves and then the rate in two halves
    assign step_left = step_low ? rate[20:0] : {13'd0, rate[28:21]};

    always_comb begin
        if (step_position) begin
            step_right = step_high ? {1'b0, position[40:21]} : position[20:0];
        end else begin
            step_right = step_high ? {{10{acceleration[31]}}, acceleration[31:21]} : acceleration[20:0];
        end
    end

    assign step_carry_in = step_high && step_carry;
    assign step_sum = {1'b0, step_left} + {1'b0, step_right} + {21'd0, step_carry_in};
    assign loaded_rate = (start_rate > RATE_ONE) ? RATE_ONE : start_rate;

    // The rate is split at bit 21, so the high step adds at most 12 bits and its
    // sign is bit 11. The saturation then never waits for a 21-bit carry.
    assign rate_high_sum = step_sum[11:0];

    // Rate, position and carry each take their clock only in the slots that write them.
    // The slot is one-hot, so each body needs only the slot that tells its writes apart.
    rbf_clock_gate u_rate_gate (
        .clk(clk),
        .enable((line_output && (slot[0] || slot[3])) || (slot[2] && line_start)),
        .scan_en(scan_en),
        .gated_clk(rate_clk)
    );

    rbf_clock_gate u_position_gate (
        .clk(clk),
        .enable((slot[1] && line_output) || (slot[2] && (line_start || line_output))),
        .scan_en(scan_en),
        .gated_clk(position_clk)
    );

    rbf_clock_gate u_carry_gate (
        .clk(clk),
        .enable(line_output && (slot[1] || slot[3])),
        .scan_en(scan_en),
        .gated_clk(carry_clk)
    );

    // the rate is held within 0 and 1.0
    always_ff @(posedge rate_clk) begin
        if (slot[2]) begin
            rate <= loaded_rate;
        end else if (slot[0]) begin
            if (rate_high_sum[11]) begin
                rate <= '0;
            end else if (rate_high_sum > 12'd128 || (rate_high_sum == 12'd128 && rate[20:0] != 21'd0)) begin
                rate <= RATE_ONE;
            end else begin
                rate[28:21] <= rate_high_sum[7:0];
            end
        end else begin
            rate[20:0] <= step_sum[20:0];
        end
    end

    always_ff @(posedge position_clk) begin
        if (slot[2] && line_start) begin
            position <= start_position;
        end else if (slot[2]) begin
            position[40:21] <= step_sum[19:0];
        end else begin
            position[20:0] <= step_sum[20:0];
        end
    end

    always_ff @(posedge carry_clk) begin
        step_carry <= step_sum[21];
    end

    // pointer, phase and top word of each line, one adder shared by both lines
    assign steer = slot[3] ? steer0 : steer1;
    assign offset_sum = position[40:25] + steer;
    assign address_sum = base + offset[15:3];

    rbf_clock_gate u_offset_gate (
        .clk(clk),
        .enable(slot[3] || slot[0]),
        .scan_en(scan_en),
        .gated_clk(offset_clk)
    );

    rbf_clock_gate u_line0_gate (
        .clk(clk),
        .enable(slot[0]),
        .scan_en(scan_en),
        .gated_clk(line0_clk)
    );

    rbf_clock_gate u_line1_gate (
        .clk(clk),
        .enable(slot[1]),
        .scan_en(scan_en),
        .gated_clk(line1_clk)
    );

    always_ff @(posedge offset_clk) begin
        offset <= offset_sum;
    end

    always_ff @(posedge line0_clk) begin
        address0 <= address_sum;
        phase0 <= offset[2:0];
        shift0 <= address_sum[9:1] != address0[9:1];
    end

    always_ff @(posedge line1_clk) begin
        address1 <= address_sum;
        phase1 <= offset[2:0];
        shift1 <= address_sum[9:1] != address1[9:1];
    end

    assign top0 = address0[9:1];
    assign top1 = address1[9:1];
    assign odd0 = address0[0];
    assign odd1 = address1[0];

    // lag check, sample written this period minus the newest sample used
    assign checked = slot[1] ? address0 : address1;
    assign lag_sum = write_count + ~checked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range0 <= 1'b0;
            range1 <= 1'b0;
            range_error <= 1'b0;
        end else begin
            if (slot[1]) begin
                range0 <= line_output && lag_sum > 13'd1020;
            end
            if (slot[2]) begin
                range1 <= line_output && lag_sum > 13'd1020;
            end
            range_error <= slot[3] && (range0 || range1);
        end
    end

endmodule
