module rbf_trunc (
    input  logic        clk,
    input  logic [21:0] product,
    output logic [17:0] line0,
    output logic [17:0] line1
);

    logic [17:0] newer;
    logic [17:0] older;

    // the products of both lines pass one clock apart, so after the second both are held
    always_ff @(posedge clk) begin
        newer <= product[21:4];
        older <= newer;
    end

    assign line0 = older;
    assign line1 = newer;

endmodule
