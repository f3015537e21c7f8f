module rbf_fir (
    input  logic        clk,
    input  logic [11:0] sample,
    input  logic [2:0]  phase,
    input  logic [1:0]  tap,
    output logic [13:0] result
);

    logic [11:0] operand;
    logic [9:0]  coefficient;
    logic        operand_first;
    logic [20:0] row_sum;
    logic [20:0] row_carry;
    logic        row_first;
    logic [20:0] accumulator;
    logic [21:0] product_sum;
    logic [21:0] product_carry;

    // keys cubic at phase/8, times 256; tap k weighs sample p+2-k
    function automatic logic [9:0] coefficient_of(input logic [2:0] select, input logic [1:0] k);
        logic [39:0] row;
        case (select)
            3'd0: row = {10'd0, 10'd0, 10'd256, 10'd0};
            3'd1: row = {-10'sd2, 10'd23, 10'd247, -10'sd12};
            3'd2: row = {-10'sd6, 10'd58, 10'd222, -10'sd18};
            3'd3: row = {-10'sd11, 10'd100, 10'd186, -10'sd19};
            3'd4: row = {-10'sd16, 10'd144, 10'd144, -10'sd16};
            3'd5: row = {-10'sd19, 10'd186, 10'd100, -10'sd11};
            3'd6: row = {-10'sd18, 10'd222, 10'd58, -10'sd6};
            default: row = {-10'sd12, 10'd247, 10'd23, -10'sd2};
        endcase
        return row[30-10*k +: 10];
    endfunction

    // operand stage
    always_ff @(posedge clk) begin
        operand <= sample;
        coefficient <= coefficient_of(phase, tap);
        operand_first <= tap == 2'd0;
    end

    // partial products
    rbf_booth #(
        .A_WIDTH(12),
        .B_WIDTH(10),
        .P_WIDTH(22)
    ) u_booth (
        .multiplicand(operand),
        .multiplier(coefficient),
        .sum(product_sum),
        .carry(product_carry)
    );

    always_ff @(posedge clk) begin
        row_sum <= product_sum[20:0];
        row_carry <= product_carry[20:0];
        row_first <= operand_first;
    end

    // accumulate, the sum of all four taps always fits 21 bits
    always_ff @(posedge clk) begin
        accumulator <= (row_first ? 21'd0 : accumulator) + row_sum + row_carry;
    end

    assign result = accumulator[20:7];

endmodule
