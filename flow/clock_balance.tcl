# Clock balance on extracted wires, as an ECO on the routed base (trial stage, not part of
# the release build). The clock tree stage balances the clock gates' branches on the
# placement estimate, which misses the extracted arrivals by -0.10 to +0.17 ns at the gates,
# so the registers spread 0.47 ns at the slow corner. Here the arrivals come from the
# kit's extraction at the slow corner. Each balance point (a clock gate, an ungated leaf
# buffer, or a register on a trunk net) whose registers lie before a window gets balance
# buffers ahead of its clock input, and one whose registers lie after it loses balance
# buffers that the clock tree stage put there. Each SRAM whose clock leads the registers
# at its pins by more than the upper target gets buffers ahead of its clock buffer. The
# window is the one that needs the fewest changes. Then the touched nets are routed again
# as in the revisions' stages.
source [file join [file dirname [info script]] eco.tcl]

# width of the window of register arrivals at the slow corner, under the plan's 300 ps
# for the spread that routing the changes again adds
set window 0.24
# The SRAM clock lead is brought under this by as few buffers as will do, since each
# buffer takes its delay from the hold of the SRAM's inputs (0.315 ns of library hold at
# the fast corner): two buffers ahead of channel 3's SRAM, for a lead of 0.7 ns, left its
# data inputs 0.049 ns short of hold.
set lead_high 0.88
# delay of one balance buffer on the extracted wires of the clock tree stage's chains
set step 0.12
set master [[ord::get_db] findMaster $balance_buffer]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a net that drives register clock pins alone
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# the point where a register's clock can be delayed: its clock gate, else its leaf buffer,
# else its own clock pin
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

set clock_net [[$block findBTerm core_clk] getNet]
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

# latest rising arrival at the slow corner, in ns
proc slow_arrival {inst pin_name} {
    sta::set_cmd_scene [sta::find_scene slow]
    set times [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
    if {[llength $times] == 0} {
        error "balance: no clock arrival at [$inst getName]/$pin_name"
    }
    return [tcl::mathfunc::max {*}$times]
}

set flop_masters [dict values $scan_flops]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters && [on_core_clock [[$inst findITerm CLK] getNet]]} {
        lappend registers $inst
    }
}
puts "balance: [llength $registers] core registers"

# arrivals of the registers by balance point, and the spread
proc measure {tag} {
    global registers arrivals points
    set arrivals {}
    set points {}
    foreach inst $registers {
        dict set arrivals [$inst getName] [slow_arrival $inst CLK]
        dict lappend points [balance_point [$inst findITerm CLK]] [$inst getName]
    }
    set times [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "balance: %s, %d registers behind %d points, %.3f to %.3f ns, skew %.3f ns" \
        $tag [dict size $arrivals] [dict size $points] $low $high [expr {$high - $low}]]
}

# the balance buffers ahead of a point's clock input, nearest first
proc balance_buffers {inst pin_name} {
    set chain {}
    set net [[$inst findITerm $pin_name] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
        set buffer [$driver getInst]
        if {![string match *_balance_* [$buffer getName]]} {
            break
        }
        lappend chain $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $chain
}

# the change of one point for a window: buffers to add (positive) or to remove (negative),
# or nothing when no count fits the window
proc change_for {point first last low high} {
    global step
    if {$first >= $low && $last <= $high} {
        return 0
    }
    if {$first < $low} {
        set count [expr {int(ceil(($low - $first) / $step))}]
        return [expr {$last + $count * $step <= $high ? $count : ""}]
    }
    set count [expr {int(ceil(($last - $high) / $step))}]
    if {[llength [balance_buffers {*}$point]] >= $count && $first - $count * $step >= $low} {
        return [expr {-$count}]
    }
    return ""
}

proc point_span {point} {
    global points arrivals
    set times [lmap name [dict get $points $point] {dict get $arrivals $name}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# one buffer ahead of a clock input
set balance_index 0
proc add_buffer {inst pin_name} {
    global block master added balance_index
    set input [$inst findITerm $pin_name]
    set feed [$input getNet]
    set name "clock_balance_$balance_index"
    incr balance_index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    set box [$inst getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    touch $feed
    touch $net
}

# one balance buffer taken out: its loads go to its input net
proc remove_buffer {buffer} {
    global touched_nets round_nets
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    dict unset touched_nets [$out getName]
    dict unset round_nets [$out getName]
    odb::dbNet_destroy $out
    touch $in
}

measure start

# the window with no point left out and the fewest buffers added or removed
set spans [dict map {point names} $points {point_span $point}]
set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
set best {}
for {set index 0} {$index <= 100} {incr index} {
    set low [expr {$earliest + $index * 0.003}]
    set high [expr {$low + $window}]
    set missed 0
    set changes 0
    dict for {point span} $spans {
        set change [change_for $point {*}$span $low $high]
        if {$change eq ""} {
            incr missed
        } else {
            incr changes [expr {abs($change)}]
        }
    }
    if {$best eq "" || $missed < [lindex $best 0] || ($missed == [lindex $best 0] && $changes < [lindex $best 1])} {
        set best [list $missed $changes $low]
    }
}
lassign $best missed changes low
set high [expr {$low + $window}]
puts [format "balance: window %.3f to %.3f ns, %d buffers to add or remove, %d points outside it" $low $high $changes $missed]

# the registers' arrivals as the changes will move them
set moved {}
set added_count 0
set removed_count 0
dict for {point span} $spans {
    set change [change_for $point {*}$span $low $high]
    if {$change eq "" || $change == 0} {
        if {$change eq ""} {
            puts [format "balance: %s/%s left at %.3f to %.3f ns" [[lindex $point 0] getName] [lindex $point 1] {*}$span]
        }
        continue
    }
    foreach name [dict get $points $point] {
        dict set moved $name [expr {[dict get $arrivals $name] + $change * $step}]
    }
    lassign $point inst pin_name
    if {$change > 0} {
        for {set count 0} {$count < $change} {incr count} {
            add_buffer $inst $pin_name
        }
        incr added_count $change
    } else {
        foreach buffer [lrange [balance_buffers $inst $pin_name] 0 [expr {-$change - 1}]] {
            remove_buffer $buffer
        }
        incr removed_count [expr {-$change}]
    }
    puts [format "balance: %s/%s at %.3f to %.3f ns, %+d buffers" [$inst getName] $pin_name {*}$span $change]
}

# SRAM clocks: the lead over the mean of the registers at the SRAM's pins, with the moves
# above counted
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
            if {[dict exists $arrivals [[$other getInst] getName]]} {
                lappend neighbours [[$other getInst] getName]
            }
        }
    }
    set neighbours [lsort -unique $neighbours]
    if {[llength $neighbours] == 0} {
        error "balance: [$inst getName] has no registers at its pins"
    }
    set times [lmap name $neighbours {expr {[dict exists $moved $name] ? [dict get $moved $name] : [dict get $arrivals $name]}}]
    set lead [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - [slow_arrival $inst A_CLK]}]
    set count 0
    if {$lead > $lead_high} {
        set count [expr {int(ceil(($lead - $lead_high) / $step))}]
        set buffer [[driver_of [[$inst findITerm A_CLK] getNet]] getInst]
        for {set index 0} {$index < $count} {incr index} {
            add_buffer $buffer A
        }
        incr added_count $count
    }
    puts [format "balance: %s, lead %.3f ns over %d registers, %d buffers ahead of its clock buffer" \
        [$inst getName] $lead [llength $neighbours] $count]
}
puts "balance: $added_count buffers added, $removed_count removed"
progress "edited"

route_revision 1
extract_corners balanced
report_slack "balanced, extracted"
measure balanced
count_changes
progress "done"
