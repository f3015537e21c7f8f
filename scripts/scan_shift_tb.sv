module scan_shift_tb;

    timeunit 1ns;
    timeprecision 10ps;

    `include "chain_lengths.svh"
    localparam int CYCLES = 2000;

    logic                   scan_clock = 1'b0;
    logic [CHAINS-1:0]      scan_in = '0;
    logic [CHAINS-1:0]      scan_out;
    logic                   psum_out_valid;
    logic [47:0]            psum_out;
    logic                   reg_ack;
    logic [15:0]            reg_rdata;
    logic [CYCLES-1:0]      pattern [CHAINS];
    int                     errors = 0;
    int                     checked = 0;
    int                     length [CHAINS];

    // shift mode: both clock ports carry the scan clock, resets released
    rbf_slice dut (
        .core_clk(scan_clock),
        .core_rst_n(1'b1),
        .adc_valid(1'b0),
        .adc_start(1'b0),
        .adc_data('0),
        .psum_in_valid(1'b0),
        .psum_in('0),
        .psum_out_valid(psum_out_valid),
        .psum_out(psum_out),
        .port_clk(scan_clock),
        .port_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #20 scan_clock = ~scan_clock;

    // A bit applied before rising edge j leaves a chain of length L at scan_out after
    // edge j + L - 1, where it is sampled on the falling edge.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = CHAIN_LENGTHS[16*chain +: 16];
            if (length[chain] + 16 > CYCLES) begin
                $fatal(1, "chain %0d is longer than the pattern", chain);
            end
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = $urandom;
            end
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            @(posedge scan_clock);
            @(negedge scan_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] - 1) begin
                    checked++;
                    if (scan_out[chain] !== pattern[chain][cycle - length[chain] + 1]) begin
                        if (errors < 10) begin
                            $display("scan: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle,
                                scan_out[chain], pattern[chain][cycle - length[chain] + 1]);
                        end
                        errors++;
                    end
                end
            end
        end
        if (errors > 0 || checked == 0) begin
            $fatal(1, "scan: FAIL, %0d of %0d bits wrong", errors, checked);
        end
        $display("scan: PASS, %0d bits checked on %0d chains", checked, CHAINS);
        $finish;
    end

endmodule
