module rbf_sram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [31:0] data_in,
    input  logic [31:0] mask,
    output logic [31:0] data_out
);

    // bist port unused, read timing at the standard delay setting
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(data_in),
        .A_DLY(1'b1),
        .A_DOUT(data_out),
        .A_BM(mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
