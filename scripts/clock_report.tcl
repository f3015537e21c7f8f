source [file join [file dirname [info script]] .. flow settings.tcl]
set flow_dir [file join [file dirname [info script]] .. flow]

# one corner a session, each with its own libraries and wires
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "clock: no corner $corner"
}
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/$::env(STAGE)/$design.odb
if {[info exists ::env(CASE)]} {
    foreach case $::env(CASE) {
        source $case
    }
}
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]

# extracted wires when sign-off has written them, else the placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "clock: no parasitics file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
    source [file join $flow_dir wire_rc.tcl]
    if {$corner eq "fast"} {
        source [file join $flow_dir wire_rc_fast.tcl]
    }
    source [file join $flow_dir clock_rc.tcl]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock: $corner corner, $parasitics"
report_worst_slack -max

# limits of the clock plan
set skew_limit 0.300
set port_window 0.300
set lead_low 0.5
set lead_high 0.9

# Leaves at the eco sites keep six sinks on the base, so that a revision can add flops.
# A revision's report is run at the kit's fanout limit instead.
if {[info exists ::env(ECO_LEAF_LIMIT)]} {
    set eco_leaf_limit $::env(ECO_LEAF_LIMIT)
}
if {![string is integer -strict $eco_leaf_limit] || $eco_leaf_limit < 1 || $eco_leaf_limit > $clock_fanout_limit} {
    error "clock: eco leaf limit $eco_leaf_limit is not a count from 1 to $clock_fanout_limit"
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# latest rising arrival at a pin, in ns, or nothing when the clock does not reach it
proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk } [$path tag]]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# core registers, and those on port paths
set flop_masters [dict values $scan_flops]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters} {
        set time [arrival [$inst getName]/CLK]
        if {$time ne ""} {
            dict set registers [$inst getName] $time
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
} else {
    set times [dict values $registers]
    set average [mean $times]
    set order [lsort -real -stride 2 -index 1 $registers]
    lassign [lrange $order 0 1] earliest low
    lassign [lrange $order end-1 end] latest high
    puts [format "clock: %s, %d registers, insertion %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" \
        $corner [llength $times] $average $low $high [expr {$high - $low}]]
    puts "clock: $corner, earliest $earliest, latest $latest"
    if {$corner eq "slow" && $high - $low > $skew_limit} {
        fail [format "skew %.3f ns at the slow corner, over %.3f ns" [expr {$high - $low}] $skew_limit]
    }

    set worst 0.0
    set worst_name [lindex $port_registers 0]
    foreach name $port_registers {
        set offset [expr {[dict get $registers $name] - $average}]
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
set leads {}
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
    set neighbours [lsort -unique $neighbours]
    set sram_time [arrival [$inst getName]/A_CLK]
    if {[llength $neighbours] == 0 || $sram_time eq ""} {
        fail "[$inst getName] has no clock or no registers at its pins"
        continue
    }
    set lead [expr {[mean [lmap name $neighbours {dict get $registers $name}]] - $sram_time}]
    lappend leads $lead
    puts [format "clock: %s, %s, clock %.3f ns, lead %.3f ns over %d registers" \
        $corner [$inst getName] $sram_time $lead [llength $neighbours]]
    if {$corner eq "slow" && ($lead < $lead_low || $lead > $lead_high)} {
        fail [format "%s leads its registers by %.3f ns, outside %.1f to %.1f ns" [$inst getName] $lead $lead_low $lead_high]
    }
}
if {[llength $leads] == 0} {
    fail "no SRAM found"
} else {
    puts [format "clock: %s, SRAM clock lead %.3f to %.3f ns over %d SRAMs" \
        $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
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
    # A register's own leaf counts, not the trunk above a balance buffer that carries the
    # register's name.
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {[[[$iterm getInst] getMaster] isSequential] &&
                [lsearch -exact [lmap pattern $eco_patterns {string match $pattern $name}] 1] >= 0} {
            set widest_eco [expr {max($widest_eco, [llength $sinks])}]
            if {[llength $sinks] > $eco_leaf_limit} {
                fail "[$net getName] at an eco site drives [llength $sinks] sinks, over $eco_leaf_limit"
            }
            break
        }
    }
}
puts "clock: widest clock net $widest sinks, widest eco leaf $widest_eco, eco leaf limit $eco_leaf_limit"
if {$widest > $clock_fanout_limit} {
    fail "a clock net drives $widest sinks, over $clock_fanout_limit"
}
if {$widest_eco == 0} {
    fail "no clock leaf at an eco site"
}

puts "clock: $failures failures"
if {$failures > 0} {
    exit 1
}
