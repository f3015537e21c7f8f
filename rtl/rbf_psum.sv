module rbf_psum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        chain_head,
    input  logic        psum_in_valid,
    input  logic [47:0] psum_in,
    input  logic [20:0] own0,
    input  logic [20:0] own1,
    input  logic        push,
    input  logic        clear,
    output logic        psum_out_valid,
    output logic [47:0] psum_out,
    output logic        empty_event,
    output logic        full_event
);

    logic        input_valid;
    logic [47:0] input_sum;
    logic        relay_valid;
    logic [47:0] relay_sum;
    logic        add_valid;
    logic [47:0] add_sum;

    logic [41:0] oldest;
    logic [41:0] newest;
    logic [1:0]  count;

    logic        pop;
    logic [1:0]  remaining;
    logic        accept;
    logic [41:0] entry;

    // input and relay stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            relay_valid <= 1'b0;
        end else begin
            input_valid <= psum_in_valid;
            relay_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_sum <= psum_in;
        relay_sum <= input_sum;
    end

    // alignment buffer of own sums, oldest first
    assign pop = !chain_head && relay_valid && count != 2'd0;
    assign remaining = count - {1'b0, pop};
    assign accept = !chain_head && push && remaining != 2'd2;
    assign entry = (count != 2'd0) ? oldest : 42'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            empty_event <= 1'b0;
            full_event <= 1'b0;
        end else begin
            count <= clear ? 2'd0 : remaining + {1'b0, accept};
            empty_event <= !chain_head && relay_valid && count == 2'd0;
            full_event <= !chain_head && push && remaining == 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            oldest <= newest;
        end
        if (accept && remaining == 2'd0) begin
            oldest <= {own1, own0};
        end
        if (accept && remaining == 2'd1) begin
            newest <= {own1, own0};
        end
    end

    // add stage at the slice centre, the head starts the chain from zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            psum_out_valid <= 1'b0;
        end else begin
            add_valid <= chain_head ? push : relay_valid;
            psum_out_valid <= add_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (chain_head) begin
            add_sum[23:0] <= {{3{own0[20]}}, own0};
            add_sum[47:24] <= {{3{own1[20]}}, own1};
        end else begin
            add_sum[23:0] <= relay_sum[23:0] + {{3{entry[20]}}, entry[20:0]};
            add_sum[47:24] <= relay_sum[47:24] + {{3{entry[41]}}, entry[41:21]};
        end
        psum_out <= add_sum;
    end

endmodule
