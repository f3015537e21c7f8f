yosys -import
set start [clock seconds]
set design rbf_slice
set work_dir [file normalize $::env(WORK_DIR)]
file mkdir $work_dir

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The Liberty file has no function for the clock gate, so both sides get this latch and
# AND gate. The reset hold asserts both resets in the first step of the miter.
set model_file $work_dir/models.v
set handle [open $model_file w]
puts $handle {module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module reset_hold (
    input  A,
    output Y
);

    reg started = 1'b0;

    always @($global_clock)
        started <= 1'b1;

    assign Y = A & started;

endmodule}
close $handle

# Each SRAM is cut out, so that its outputs become inputs shared by both sides and its
# inputs are compared. Both clocks stay free inputs, and every flop and latch samples them.
proc prepare {name} {
    global design
    hierarchy -check -top $design
    yosys proc
    flatten
    memory
    opt_clean
    select -assert-none {t:sg13g2_*}
    delete -port w:scan_en w:scan_mode w:scan_out
    connect -set scan_en 1'b0
    connect -set scan_mode 1'b0
    expose -evert t:RM_IHPSG13_*
    clk2fflogic
    opt_clean
    yosys rename $design $name
    design -stash $name
}

# rtl
set rtl_files $::env(RTL_FILES)
set channels 6
read_liberty -lib $sram_lib
read_verilog -sv $model_file
read_slang --threads 4 --top $design -G CHANNELS=$channels {*}$rtl_files
prepare gold

# netlist
set netlist $::env(NETLIST)
read_liberty -lib $sram_lib
read_liberty -ignore_miss_func $cell_lib
read_verilog -sv $model_file
read_verilog $netlist
prepare gate

# miter
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
read_verilog -sv $model_file
yosys proc
iopadmap -bits -inpad reset_hold Y:A w:in_core_rst_n w:in_port_rst_n
flatten
opt_clean

# Flops without a reset start at zero on both sides. The undefined bits left by techmap
# are set before opt, which would otherwise fold the comparison to a constant.
setundef -undriven -init -zero
techmap
setundef -zero
opt -fast
aigmap
opt_clean
select -assert-any w:trigger %ci1 c:* %i
tee -q -o $work_dir/miter.rpt stat

# write_aiger reports the miter inputs as undriven but maps them to inputs all the same,
# so its messages go to a file.
set aiger_file $work_dir/miter.aig
tee -q -o $work_dir/aiger.log write_aiger -zinit $aiger_file
design -reset

# proof
# One induction step settles an equal pair. Otherwise dprove leaves the miter reduced by the
# equalities it proved, bmc3 searches that for a counterexample until the time is up, and the
# counterexample is replayed on the miter as written.
set time_limit 1200
set remaining [expr {$time_limit - ([clock seconds] - $start)}]
set abc_log $work_dir/abc.log
cd $work_dir
catch {exec timeout $remaining yosys-abc -c "read_aiger $aiger_file; print_stats; dprove -r -m -F 1 -j -p -u -v; print_stats; bmc3 -v -T $remaining; cexsave; read_aiger $aiger_file; cexload; testcex -a" >$abc_log 2>@1}
set handle [open $abc_log]
set abc_output [read $handle]
close $handle
set seconds [expr {[clock seconds] - $start}]
set latches ?
set nodes ?
regexp {lat *= *([0-9]+) +and *= *([0-9]+)} $abc_output -> latches nodes
set size "$latches latches, $nodes and nodes"
if {[string match "*Networks are equivalent*" $abc_output]} {
    puts "rtl_equiv: PASS $netlist ($size, $seconds s)"
    exit 0
}
if {[regexp {was asserted in frame ([0-9]+)} $abc_output -> frame]
        && [string match "*The cex is correct*" $abc_output]} {
    puts "rtl_equiv: FAIL $netlist, counterexample at step $frame ($size, $seconds s)"
    exit 1
}
puts "rtl_equiv: UNDECIDED $netlist ($size, $seconds s of $time_limit s)"
exit 2
