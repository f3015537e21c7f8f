set corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
open_stage place
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]
source [file join $flow_dir wire_rc_fast.tcl]
source [file join $flow_dir clock_rc.tcl]
pad_eco_sites
set_dont_use $dont_use

set started [clock milliseconds]
proc progress {what} {
    puts [format "cts: %s at %.1f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# The SRAM clock pins come off the register tree while it is built, and are hung on an
# earlier tap afterwards, so that each SRAM is clocked about 0.7 ns ahead of its registers.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] sram clock pins off the register tree"

# Leaves hold eight sinks, the fanout limit, and are cut to six at the eco sites below.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -balance_levels \
    -apply_ndr none
set_propagated_clock [all_clocks]
set clock_net [[$block findBTerm core_clk] getNet]
progress "register tree built"

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# latest rising arrival at a pin, in ns
proc arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest -1e9
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

proc at_eco_site {iterm} {
    global eco_patterns
    foreach pattern $eco_patterns {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Leaves at the eco sites keep six sinks at most, so that a new flop can later join one.
# Each sink beyond six moves to the nearest leaf within reach that still has room, other
# registers first, and a leaf that takes an eco register keeps to six from then on.
# A leaf drives register clock pins and the tree's dummy loads alone. A trunk net with a few
# buffers or clock gates on it is no leaf, since a register hung there would be clocked a
# nanosecond early, and a buffer ahead of it would delay the gates' registers too.
proc is_leaf {net} {
    foreach iterm [clock_sinks $net] {
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [clock_sinks [$other getNet]]] > 0} {
                return 0
            }
        }
    }
    return 1
}
# The clock source of a net is the clock gate or port above it, through buffers alone. A
# sink moves only between leaves of one source, so that it keeps its clock.
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The builder buffers no net that a clock gate drives to a cluster's worth of registers, so a
# gate placed far from its registers drives the whole wire itself (a carry gate with one
# register 357 um away gave a clock slew of 227 ps). Such a gate gets a clock buffer beside
# it, which drives the wire, and the balance below counts its delay.
set gate_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set gates_buffered 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    set registers [clock_sinks $gate_net]
    if {[llength $registers] == 0 || [llength $registers] > $clock_cluster_size} {
        continue
    }
    lassign [centre_of [$inst findITerm GCLK]] gate_x gate_y
    set farthest 0
    foreach iterm $registers {
        lassign [centre_of $iterm] x y
        set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    if {$farthest <= $gate_reach * $dbu} {
        continue
    }
    set name "[$inst getName]_drive"
    set buffer [odb::dbInst_create $block $gate_buffer $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    incr gates_buffered
}
puts "cts: $gates_buffered clock gates with far registers buffered"

set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && [is_leaf $net]} {
        set eco 0
        foreach iterm [clock_sinks $net] {
            incr eco [at_eco_site $iterm]
        }
        dict set leaves $net [list [centre_of $driver] [llength [clock_sinks $net]] [expr {$eco > 0}] [clock_source $net]]
    }
}
# A leaf over its limit first loses its dummy load, which only trims the leaf's delay by a
# few picoseconds.
set moved 0
set unloaded 0
set split_count 0
dict for {net entry} $leaves {
    lassign $entry position count eco
    set limit [expr {$eco ? $eco_leaf_limit : $clock_fanout_limit}]
    if {$count <= $limit} {
        continue
    }
    foreach iterm [clock_sinks $net] {
        if {[[$iterm getMTerm] getName] ne "CLK" && $count > $limit} {
            odb::dbInst_destroy [$iterm getInst]
            incr count -1
            incr unloaded
        }
    }
    dict set leaves $net [lreplace $entry 1 1 $count]
    if {$count <= $limit} {
        continue
    }
    if {!$eco} {
        error "cts: [$net getName] drives $count registers"
    }
    set candidates {}
    foreach kind {0 1} {
        set far_first {}
        foreach iterm [clock_sinks $net] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [at_eco_site $iterm] == $kind} {
                lassign [centre_of $iterm] x y
                lappend far_first [list [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}] $iterm]
            }
        }
        lappend candidates {*}[lmap far [lsort -integer -decreasing -index 0 $far_first] {lindex $far 1}]
    }
    set source [lindex [dict get $leaves $net] 3]
    foreach iterm $candidates {
        if {$count <= $eco_leaf_limit} {
            break
        }
        set register_eco [at_eco_site $iterm]
        lassign [centre_of $iterm] x y
        set best NULL
        set best_distance [expr {$eco_leaf_reach * $dbu}]
        dict for {other other_entry} $leaves {
            lassign $other_entry other_position other_count other_eco other_source
            set limit [expr {$other_eco || $register_eco ? $eco_leaf_limit : $clock_fanout_limit}]
            set distance [expr {abs($x - [lindex $other_position 0]) + abs($y - [lindex $other_position 1])}]
            if {$other ne $net && $other_source eq $source && $other_count < $limit && $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lassign [dict get $leaves $best] best_position best_count best_eco best_source
        dict set leaves $best [list $best_position [expr {$best_count + 1}] [expr {$best_eco || $register_eco}] $best_source]
        incr count -1
        incr moved
    }
    dict set leaves $net [lreplace [dict get $leaves $net] 1 1 $count]
    if {$count <= $eco_leaf_limit} {
        continue
    }

    # No leaf nearby has room, so the sinks left over go to a new leaf buffer of the same
    # kind beside them, on the same parent net, which keeps their arrival. Where the parent
    # is full, the buffer goes one level up, and the balance below delays it.
    set leaf_buffer [[driver_of $net] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    while {[llength [clock_sinks $parent]] >= $clock_fanout_limit} {
        set above [driver_of $parent]
        if {$above eq "NULL" || [[$above getInst] findITerm A] eq "NULL"} {
            error "cts: no leaf within $eco_leaf_reach um takes a sink from [$net getName], and no net above it has room"
        }
        set parent [[[$above getInst] findITerm A] getNet]
    }
    set name "[$net getName]_split"
    set split [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_clock]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $parent
    [$split findITerm X] connect $split_net
    set sum_x 0
    set sum_y 0
    set split_eco 0
    set taken 0
    foreach iterm $candidates {
        if {$count <= $eco_leaf_limit} {
            break
        }
        if {[$iterm getNet] ne $net} {
            continue
        }
        $iterm disconnect
        $iterm connect $split_net
        lassign [centre_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
        set split_eco [expr {$split_eco || [at_eco_site $iterm]}]
        incr count -1
        incr taken
    }
    $split setLocation [expr {$sum_x / $taken}] [expr {$sum_y / $taken}]
    $split setPlacementStatus PLACED
    dict set leaves $split_net [list [list [expr {$sum_x / $taken}] [expr {$sum_y / $taken}]] $taken $split_eco $source]
    dict set leaves $net [lreplace [dict get $leaves $net] 1 1 $count]
    incr split_count
}
global_connect
puts "cts: $unloaded dummy loads taken off, $moved sinks moved off full leaves at the eco sites and $split_count leaves split"
estimate_parasitics -placement
report_worst_slack -max

progress "eco leaves done"

# registers of each channel that meet the SRAM at its pins, directly or through the buffers
# that repair put on the net
proc registers_on {net sram depth} {
    global scan_flops
    set found {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $sram} {
            continue
        }
        if {[$inst findITerm CLK] ne "NULL" && $master in [dict values $scan_flops]} {
            lappend found $inst
        } elseif {$depth > 0 && [string match sg13g2_buf_* $master]} {
            set far [expr {[$other isInputSignal] ? [[$inst findITerm X] getNet] : [[$inst findITerm A] getNet]}]
            if {$far ne "NULL"} {
                lappend found {*}[registers_on $far $inst [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
set register_arrivals {}
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    set times {}
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach inst [lsort -unique [registers_on $net $sram 3]] {
            lappend times [arrival [$inst findITerm CLK]]
        }
    }
    if {[llength $times] == 0} {
        error "cts: no register meets [$sram getName]"
    }
    lappend register_arrivals [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ungated tree nets, reached from the clock port through buffers alone
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Each SRAM clock pin gets a buffer of its own, set beside an ungated tree net so that the
# net sees one more input and its other sinks keep their arrival, and the buffer drives the
# wire to the SRAM. The tap is the one whose arrival, plus the buffer and its wire, comes
# nearest the target, among the taps within reach of the SRAM's clock pin, since the estimate
# is least sure of a long wire. That estimate starts at 0.15 ns and 0.3 ps/um and is
# corrected from the measured arrival over four rounds, and each SRAM keeps the best tap it
# was measured on.
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [clock_sinks $net]] >= $clock_fanout_limit - 1 || ![ungated $net]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    lappend taps [list $net [centre_of $driver] [arrival $driver]]
}
progress "[llength $taps] taps measured"
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffers {}
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    set buffer [odb::dbInst_create $block $buffer_master [$sram getName]_clock_buffer]
    set net [odb::dbNet_create $block [$sram getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
}

proc hang {buffer tap} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $tap 0]
    $buffer setLocation {*}[lindex $tap 1]
}

set offsets [lrepeat [llength $buffers] 0.15]
set best [lrepeat [llength $buffers] {inf {}}]
for {set round 0} {$round < 4} {incr round} {
    set chosen {}
    foreach buffer $buffers register_arrival $register_arrivals offset $offsets {
        set pin_box [[lindex [clock_sinks [[$buffer findITerm X] getNet]] 0] getBBox]
        set pick {}
        set pick_error inf
        foreach tap $taps {
            lassign $tap net position time
            set distance [expr {(abs([lindex $position 0] - [$pin_box xMin]) + abs([lindex $position 1] - [$pin_box yMax])) / double($dbu)}]
            if {$distance > $sram_tap_reach} {
                continue
            }
            set estimate [expr {$time + $offset + 0.0003 * $distance}]
            set error [expr {abs($estimate - ($register_arrival - $sram_clock_lead))}]
            if {$error < $pick_error} {
                set pick_error $error
                set pick [list $tap $estimate]
            }
        }
        if {$pick eq ""} {
            error "cts: no tap within $sram_tap_reach um of [$buffer getName]"
        }
        hang $buffer [lindex $pick 0]
        lappend chosen $pick
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set corrected {}
    set kept {}
    foreach buffer $buffers register_arrival $register_arrivals offset $offsets pick $chosen previous $best {
        set measured [arrival [lindex [clock_sinks [[$buffer findITerm X] getNet]] 0]]
        lappend corrected [expr {$offset + $measured - [lindex $pick 1]}]
        set error [expr {abs($register_arrival - $measured - $sram_clock_lead)}]
        lappend kept [expr {$error < [lindex $previous 0] ? [list $error [lindex $pick 0]] : $previous}]
        puts [format "cts: round %d, %s on %s, sram clock %.3f ns, registers %.3f ns, lead %.3f ns" $round \
            [$buffer getName] [[lindex $pick 0 0] getName] $measured $register_arrival [expr {$register_arrival - $measured}]]
    }
    set offsets $corrected
    set best $kept
    progress "round $round"
}
foreach buffer $buffers entry $best {
    hang $buffer [lindex $entry 1]
    puts [format "cts: %s on %s, %.3f ns from the target lead" [$buffer getName] [[lindex $entry 1 0] getName] [lindex $entry 0]]
}

# The builder balances the gated branches and some leaves coarsely, so registers behind
# them come up to 0.4 ns apart. Each clock gate, and each ungated leaf buffer, whose
# earliest register is more than the window ahead of the latest gets buffers in front of
# its clock input. The first round counts a buffer at 0.12 ns, and later rounds at the
# delay measured on the points delayed before.
# A register on a trunk net, or on a leaf that also feeds an SRAM's clock buffer, is
# delayed at its own clock pin, since a buffer ahead of the driver would delay the whole
# subtree below it.
proc balance_point {clock} {
    set leaf [[driver_of [$clock getNet]] getInst]
    set inst $leaf
    while {1} {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return [list $inst CLK]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
    }
    if {[is_leaf [$clock getNet]]} {
        return [list $leaf A]
    }
    return [list [$clock getInst] CLK]
}

proc on_core_clock {net} {
    global clock_net
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq $clock_net} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set flop_masters [dict values $scan_flops]
set core_registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] getName] in $flop_masters && [on_core_clock [$clock getNet]]} {
        lappend core_registers $clock
    }
}
set points {}
foreach clock $core_registers {
    dict lappend points [balance_point $clock] $clock
}
puts "cts: [llength $core_registers] core registers behind [dict size $points] balance points"

# latest arrival over the corners, in ns
proc clock_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [get_property $pin arrival_max_rise]
    if {[llength $times] == 0} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}$times]
}

set balance_master [[ord::get_db] findMaster $balance_buffer]
set added 0
set step 0.12
set delayed {}
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set spans {}
    set latest -1e9
    dict for {point clocks} $points {
        set times [lmap clock $clocks {clock_arrival $clock}]
        dict set spans $point [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    }

    # The target is the latest register of the first round. A point that overshoots it is
    # left where it is, since every other point would otherwise chase it. The delay of one
    # buffer is measured on the points delayed in the round before.
    if {$round == 0} {
        set target $latest
    }
    set shifts {}
    foreach {point first count} $delayed {
        lappend shifts [expr {([lindex [dict get $spans $point] 0] - $first) / $count}]
    }
    if {[llength $shifts] > 0} {
        set step [expr {max(0.05, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
    }
    set floor [expr {$target - $balance_window}]
    set round_added 0
    set delayed {}

    # A point is delayed only as far as its own latest register stays ahead of the target,
    # since a leaf with far sinks would otherwise become the new latest.
    dict for {point span} $spans {
        lassign $span first last
        set room [expr {int(floor(($target - $last) / $step))}]
        if {$first >= $floor || $room < 1} {
            continue
        }
        lassign $point inst pin_name
        set count [expr {min($balance_chain, $room, max(1, int(ceil(($floor + $balance_slack - $first) / $step))))}]
        lappend delayed $point $first $count
        for {set index 0} {$index < $count} {incr index} {
            set input [$inst findITerm $pin_name]
            set feed [$input getNet]
            set name "[$inst getName]_balance_$added"
            set buffer [odb::dbInst_create $block $balance_master $name]
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            $input disconnect
            $input connect $net
            $buffer setLocation {*}[lrange [centre_of $input] 0 1]
            $buffer setPlacementStatus PLACED
            incr added
            incr round_added
        }
    }
    set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
    puts [format "cts: balance round %d, registers %.3f to %.3f ns, %.3f ns a buffer, %d buffers added" $round $earliest $latest $step $round_added]
    if {$round_added == 0} {
        break
    }
}
global_connect
progress "balanced"

# propagated clocks from here on, and the budgets counted from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# repair at both corners, the SRAMs by their own slow and fast views
progress "repair"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering

# Cells with slack to spare are downsized for power, except in the fan-in cones of the eco
# endpoints, because revision 2's flags lengthen the add stage's path and an eco may not
# resize base cells, and except in the balanced clock tree.
set kept {}
foreach cell [get_fanin -to [get_pins -of_objects [get_cells $eco_endpoints] -filter "direction == input"] -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set cone_count [llength $kept]
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
        [$driver getInst] setDoNotTouch 1
        lappend kept [$driver getInst]
    }
}
puts "cts: $cone_count cells in the eco endpoint cones and [expr {[llength $kept] - $cone_count}] clock cells kept"
repair_timing -recover_power 100 -setup_margin $setup_margin
foreach inst $kept {
    $inst setDoNotTouch 0
}
report_worst_slack -max

repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
progress "repaired"
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach corner $corners {
    puts "cts: $corner corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

save_stage cts
