module rbf_line #(
    parameter int CHANNELS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                sample_valid,
    input  logic                sample_start,
    input  logic                commit,
    input  logic [12:0]         shadow_delay,
    input  logic [13:0]         shadow_length,
    input  logic [CHANNELS-1:0] channel_errors,
    output logic                take,
    output logic                line_start,
    output logic                line_prime,
    output logic                line_first,
    output logic                line_output,
    output logic                line_late,
    output logic                line_copy,
    output logic                push,
    output logic                early_event,
    output logic                range_event,
    output logic [15:0]         line_count
);

    logic [12:0] delay;
    logic [13:0] length;
    logic        active_clk;
    logic [14:0] period;
    logic        started;
    logic [3:0]  history;
    logic [14:0] prime_limit;
    logic [14:0] first_limit;
    logic [14:0] last_limit;
    logic [14:0] busy_limit;

    assign take = sample_valid && sample_start;

    // active line delay and length, the gate opens in reset as in the channel banks
    rbf_clock_gate u_active_gate (
        .clk(clk),
        .enable((take && commit) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 13'd2;
            length <= '0;
        end else begin
            delay <= shadow_delay;
            length <= shadow_length;
        end
    end

    // limits of the period marks, compared one period ahead
    always_ff @(posedge clk) begin
        prime_limit <= {2'd0, delay} - 15'd2;
        first_limit <= {2'd0, delay} - 15'd1;
        last_limit <= {2'd0, delay} + {1'd0, length} - 15'd1;
        busy_limit <= {2'd0, delay} + {1'd0, length} + 15'd5;
    end

    // period count and marks, held for one period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= '0;
            started <= 1'b0;
            history <= '0;
            line_start <= 1'b0;
            line_prime <= 1'b0;
            line_first <= 1'b0;
            line_output <= 1'b0;
            line_late <= 1'b0;
            line_count <= '0;
        end else if (take) begin
            period <= '0;
            started <= 1'b1;
            history <= '0;
            line_start <= 1'b1;
            line_prime <= 1'b0;
            line_first <= 1'b0;
            line_output <= 1'b0;
            line_late <= 1'b0;
            line_count <= line_count + 16'd1;
        end else if (sample_valid) begin
            if (period != 15'h7fff) begin
                period <= period + 15'd1;
            end
            history <= {history[2:0], line_output};
            line_start <= 1'b0;
            line_prime <= period == prime_limit;
            line_first <= period == first_limit;
            line_output <= period >= first_limit && period < last_limit;
            line_late <= history[1];
        end
    end

    // events
    assign push = sample_valid && !sample_start && history[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_copy <= 1'b0;
            early_event <= 1'b0;
            range_event <= 1'b0;
        end else begin
            line_copy <= take && commit;
            early_event <= take && started && period < busy_limit;
            range_event <= |channel_errors;
        end
    end

endmodule
