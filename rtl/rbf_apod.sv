module rbf_apod (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  phase,
    input  logic        line_start,
    input  logic        line_late,
    input  logic [12:0] aperture,
    input  logic [7:0]  weight,
    input  logic [13:0] line0,
    input  logic [13:0] line1,
    output logic [21:0] product
);

    logic [12:0] remaining;
    logic [13:0] operand;
    logic [7:0]  gain;
    logic [21:0] product_sum;
    logic [21:0] product_carry;
    logic [21:0] row_sum;
    logic [21:0] row_carry;
    logic [21:0] full_product;
    (* keep *) logic rounding_bit;
    logic        operand_clk;
    logic        row_clk;
    logic        product_clk;

    // outputs left before the aperture opens, counted where the products pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
        end else if (phase == 2'd2 && line_start) begin
            remaining <= aperture;
        end else if (phase == 2'd1 && line_late && remaining != 13'd0) begin
            remaining <= remaining - 13'd1;
        end
    end

    // Line 0 in one clock, line 1 in the next. Each stage is clocked only in those two
    // clocks, one clock later than the stage before it.
    rbf_clock_gate u_operand_gate (
        .clk(clk),
        .enable(phase == 2'd3 || phase == 2'd0),
        .scan_en(scan_en),
        .gated_clk(operand_clk)
    );

    rbf_clock_gate u_row_gate (
        .clk(clk),
        .enable(phase == 2'd0 || phase == 2'd1),
        .scan_en(scan_en),
        .gated_clk(row_clk)
    );

    rbf_clock_gate u_product_gate (
        .clk(clk),
        .enable(phase == 2'd1 || phase == 2'd2),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand <= (phase == 2'd3) ? line0 : line1;
        gain <= (remaining == 13'd0) ? weight : 8'd0;
    end

    rbf_booth #(
        .A_WIDTH(14),
        .B_WIDTH(10),
        .P_WIDTH(22)
    ) u_booth (
        .multiplicand(operand),
        .multiplier({2'b00, gain}),
        .sum(product_sum),
        .carry(product_carry)
    );

    always_ff @(posedge row_clk) begin
        row_sum <= product_sum;
        row_carry <= product_carry;
    end

    always_ff @(posedge product_clk) begin
        full_product <= row_sum + row_carry;
    end

    // bit 3 feeds nothing in the base design. It is kept so that rounding in the truncation stage
    // needs no change in this unit.
    assign product = full_product;
    assign rounding_bit = full_product[3];

endmodule
