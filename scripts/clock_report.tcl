set corners {slow fast}
source [file join [file dirname [info script]] .. flow open.tcl]
open_stage $::env(STAGE)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set ::clock_tree_built 1
read_constraints func
source [file join $flow_dir wire_rc.tcl]
source [file join $flow_dir wire_rc_fast.tcl]
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
} else {
    estimate_parasitics -placement
}
report_worst_slack -max

# limits of the clock plan
set skew_limit 0.300
set port_window 0.300
set lead_low 0.5
set lead_high 0.9

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# latest rising arrival at a pin for each corner, in ns
proc arrivals {pin_name} {
    set pin [sta::find_pin $pin_name]
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ core_clk } [$path tag] -> corner]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# core registers, and those on port paths
set flop_masters [dict values $scan_flops]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters} {
        set times [arrivals [$inst getName]/CLK]
        if {[dict size $times] > 0} {
            dict set registers [$inst getName] $times
        }
    }
}
set port_registers {}
foreach name [dict keys $registers] {
    foreach pattern {u_psum.input_* psum_out* *.adc_data_in* *.adc_valid_in* *.adc_start_in*} {
        if {[string match $pattern $name]} {
            lappend port_registers $name
            break
        }
    }
}
if {[dict size $registers] == 0 || [llength $port_registers] == 0} {
    fail "no core registers or no port registers found"
}

foreach corner $corners {
    set times [lmap {name entry} $registers {dict get $entry $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [mean $times]
    puts [format "clock: %s, %d registers, insertion %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" \
        $corner [llength $times] $average $low $high [expr {$high - $low}]]
    if {$corner eq "slow" && $high - $low > $skew_limit} {
        fail [format "skew %.3f ns at the slow corner, over %.3f ns" [expr {$high - $low}] $skew_limit]
    }
    set worst 0.0
    foreach name $port_registers {
        set offset [expr {[dict get $registers $name $corner] - $average}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    puts [format "clock: %s, %d port registers, furthest %+.3f ns from the mean (%s)" \
        $corner [llength $port_registers] $worst $worst_name]
    if {abs($worst) > $port_window} {
        fail [format "port register %s is %+.3f ns from the mean at the %s corner" $worst_name $worst $corner]
    }
}

# the lead of each SRAM clock over the registers at its pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $registers [[$other getInst] getName]]} {
                lappend neighbours [[$other getInst] getName]
            }
        }
    }
    set sram_times [arrivals [$inst getName]/A_CLK]
    if {[llength $neighbours] == 0 || [dict size $sram_times] == 0} {
        fail "[$inst getName] has no clock or no registers at its pins"
        continue
    }
    foreach corner $corners {
        set lead [expr {[mean [lmap name [lsort -unique $neighbours] {dict get $registers $name $corner}]] - [dict get $sram_times $corner]}]
        puts [format "clock: %s, %s, clock %.3f ns, lead %.3f ns over %d registers" \
            $corner [$inst getName] [dict get $sram_times $corner] $lead [llength [lsort -unique $neighbours]]]
        if {$corner eq "slow" && ($lead < $lead_low || $lead > $lead_high)} {
            fail [format "%s leads its registers by %.3f ns, outside %.1f to %.1f ns" [$inst getName] $lead $lead_low $lead_high]
        }
    }
}

# fanout of every clock net, and of the leaves at the eco sites
set widest 0
set widest_eco 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $sinks])}]
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {[lsearch -exact [lmap pattern $eco_patterns {string match $pattern $name}] 1] >= 0} {
            set widest_eco [expr {max($widest_eco, [llength $sinks])}]
            if {[llength $sinks] > $eco_leaf_limit} {
                fail "[$net getName] at an eco site drives [llength $sinks] sinks"
            }
            break
        }
    }
}
puts "clock: widest clock net $widest sinks, widest eco leaf $widest_eco"
if {$widest > $clock_fanout_limit} {
    fail "a clock net drives $widest sinks, over $clock_fanout_limit"
}

puts "clock: $failures failures"
if {$failures > 0} {
    exit 1
}
