source $::env(SETTINGS)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set out $::env(OUT)
file mkdir $out

# Each chain is walked from scan_out back to scan_in, through buffers and delay cells
# only, counting the flops whose scan input it passes.
set block [ord::get_db_block]
set flop_masters [dict values $scan_flops]
set chains [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_out\[*\]} [$bterm getName]] ? 1 : [continue]}}]]
if {$chains == 0} {
    error "scan: no scan_out port"
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {1} {
        if {[$net getBTerms] ne {} && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan chain $chain: [$net getName] has no driver and is not scan_in\[$chain\]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $flop_masters} {
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan chain $chain passes [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
            error "scan chain $chain is open at [$inst getName]"
        }
    }
    lappend lengths $length
    puts "scan: chain $chain, $length flops"
}

# lengths for the testbench, and the netlist without fill
set handle [open $out/chain_lengths.svh w]
puts $handle "// written by scripts/scan_chains.tcl from [file tail $::env(DATABASE)]"
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam logic \[[expr {16 * $chains - 1}]:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "16'd%d" $length}] {, }]};"
close $handle
write_verilog -remove_cells $filler_cells $out/$design.v
