module reset_tb;

    timeunit 1ns;
    timeprecision 10ps;

    localparam int CHANNELS = 6;

    logic        core_clk = 1'b0;
    logic        port_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        port_rst_n = 1'b0;
    logic        psum_out_valid;
    logic [47:0] psum_out;
    logic        reg_ack;
    logic [15:0] reg_rdata;
    logic [7:0]  scan_out;
    int          unknown = 0;
    int          checked = 0;
    bit          checking = 1'b0;

    rbf_slice dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .adc_valid(1'b0),
        .adc_start(1'b0),
        .adc_data('0),
        .psum_in_valid(1'b0),
        .psum_in('0),
        .psum_out_valid(psum_out_valid),
        .psum_out(psum_out),
        .port_clk(port_clk),
        .port_rst_n(port_rst_n),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    always #4.1667 core_clk = ~core_clk;
    always #25 port_clk = ~port_clk;

    always @(negedge core_clk) begin
        if (checking) begin
            checked++;
            // a reduction rather than $isunknown, which this simulator gets wrong on a
            // concatenation
            if ((^{psum_out_valid, reg_ack}) === 1'bx) begin
                if (unknown < 5) begin
                    $display("reset: at %0t ns psum_out_valid %b reg_ack %b", $time, psum_out_valid, reg_ack);
                end
                unknown++;
            end
        end
    end

    // both resets held for four port clocks, then released; the control outputs must be
    // known from the first core clock after the resets are asserted
    initial begin
        @(posedge core_clk);
        @(negedge core_clk);
        checking = 1'b1;
        repeat (4) @(posedge port_clk);
        #3 core_rst_n = 1'b1;
        #7 port_rst_n = 1'b1;
        repeat (400) @(posedge core_clk);
        if (unknown > 0 || checked == 0) begin
            $fatal(1, "reset: FAIL, %0d of %0d samples unknown", unknown, checked);
        end
        $display("reset: PASS, psum_out_valid and reg_ack known in %0d samples", checked);
        $finish;
    end

endmodule
