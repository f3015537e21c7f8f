source $::env(SETTINGS)
read_db $::env(BUILD_DIR)/$::env(STAGE)/$design.odb
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# targets of the floorplan
set target_utilization 0.46
set target_tolerance 0.01
set target_aspect 5.0
set target_orientation MX
set target_centre_gap 80.0
set target_side_gap 15.0
set target_top_layer Metal5

# the start utilization is judged on the floorplan, the rest on the given stage
set items [expr {[info exists ::env(ITEMS)] ? $::env(ITEMS) : {settings outline srams gaps pins layers scan chains}}]

proc item {name body} {
    global failures items
    if {$name ni $items} {
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL $name: $message"
        incr failures
    } else {
        puts "PASS $name: $message"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# the net behind a net, through buffers and, for clocks, clock gates
proc source_net {net {through {}}} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {$master in $through} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return $net
        }
    }
    return $net
}

# the net that an output port's buffers are fed from
proc output_source {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc port_side {name} {
    global block die
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc port_box {name} {
    global block
    return [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
}

# the flow's settings
item settings {
    set wrong {}
    foreach {name target} [list utilization $target_utilization aspect_ratio $target_aspect \
        sram_orientation $target_orientation signal_top_layer $target_top_layer] {
        if {[set ::$name] != $target} {
            lappend wrong "$name is [set ::$name], not $target"
        }
    }
    if {$centre_gap_min < $target_centre_gap || $side_gap_min < $target_side_gap} {
        lappend wrong "gaps of $centre_gap_min and $side_gap_min um are below $target_centre_gap and $target_side_gap"
    }
    if {[llength $wrong]} {
        error [join $wrong "; "]
    }
    format "utilization %.2f, aspect %.1f, %s, top signal layer %s" $utilization $aspect_ratio $sram_orientation $signal_top_layer
}

# srams by channel
set srams {}
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        regexp $sram_channel_pattern [$inst getName] -> channel
        lappend srams [list $channel $inst]
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [lsort -integer -index 0 $srams]

item utilization {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {($cell_area + $sram_area) / $core_area}]
    if {abs($start - $target_utilization) > $target_tolerance} {
        error [format "%.4f at the start, outside %.2f +/- %.2f" $start $target_utilization $target_tolerance]
    }
    format "%.4f at the start (cells %.0f um2, srams %.0f um2, core %.0f um2)" $start $cell_area $sram_area $core_area
}

item outline {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - $target_aspect) > 0.001 || [$die dx] < [$die dy]} {
        error [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
    }
    format "die %.2f x %.2f um, ratio %.4f, long side east-west" [um [$die dx]] [um [$die dy]] $ratio
}

item srams {
    if {[llength $srams] != $channels} {
        error "[llength $srams] srams for $channels channels"
    }
    set previous -1
    foreach entry $srams {
        lassign $entry channel inst
        set box [$inst getBBox]
        if {[$inst getOrient] ne $target_orientation} {
            error "[$inst getName] is [$inst getOrient]"
        }
        if {[$box yMin] != [$core yMin]} {
            error [format "%s stands %.2f um above the south edge of the core" [$inst getName] [um [expr {[$box yMin] - [$core yMin]}]]]
        }
        if {[$box xMin] <= $previous} {
            error "channel $channel is not east of channel [expr {$channel - 1}]"
        }
        set previous [$box xMin]
    }
    format "%d in one row on the south edge, %s, channel 0 at the west end" [llength $srams] $target_orientation
}

# gaps between srams: the centre one for the south pins, the others kept out
item gaps {
    set centre_index [expr {[llength $srams] / 2 - 1}]
    set report {}
    for {set index 0} {$index < [llength $srams] - 1} {incr index} {
        set west [[lindex $srams $index 1] getBBox]
        set east [[lindex $srams [expr {$index + 1}] 1] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        if {$index == $centre_index} {
            if {$gap < $target_centre_gap} {
                error [format "centre gap %.2f um" $gap]
            }
            set centre_gap $gap
            continue
        }
        if {$gap < $target_side_gap} {
            error [format "gap %d is %.2f um" $index $gap]
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
                [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            error "gap $index has no placement blockage"
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMin] < [$west yMax]} {
                error "[$inst getName] lies in gap $index"
            }
        }
        lappend report [format "%.1f" $gap]
    }
    format "centre gap %.1f um, side gaps %s um under blockages" $centre_gap [lsort -unique $report]
}

# pin sides by group
item pins {
    set centre_index [expr {[llength $srams] / 2 - 1}]
    set gap_west [[[lindex $srams $centre_index 1] getBBox] xMax]
    set gap_east [[[lindex $srams [expr {$centre_index + 1}] 1] getBBox] xMin]
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side [port_side $name]
        switch -glob $name {
            adc_* - core_clk - core_rst_n { set expected north }
            psum_in* { set expected west }
            psum_out* { set expected east }
            default { set expected south }
        }
        if {$side ne $expected} {
            error "$name is on the $side side, not $expected"
        }
        set box [port_box $name]
        if {$expected eq "south" && ([$box xMin] < $gap_west || [$box xMax] > $gap_east)} {
            error "$name lies outside the centre gap"
        }
        if {[regexp {^adc_data\[([0-9]+)\]$} $name -> bit]} {
            set column [[lindex $srams [expr {$bit / 12}] 1] getBBox]
            if {[$box xMin] < [$column xMin] || [$box xMax] > [$column xMax]} {
                error "$name is not above channel [expr {$bit / 12}]"
            }
        }
        if {[regexp {^psum_in(.*)$} $name -> suffix]} {
            if {[[port_box psum_out$suffix] yMin] != [$box yMin]} {
                error "psum_out$suffix is not level with $name"
            }
        }
        dict incr counts $expected
    }
    set layers {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    format "%s, layers %s" $counts [lsort [dict keys $layers]]
}

# routing layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
item layers {
    set top_level [[[[ord::get_db] getTech] findLayer $target_top_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ne $strap_layer} {
                        error "supply pin [$bterm getName] on [$layer getName]"
                    }
                } elseif {[$layer getRoutingLevel] > $top_level} {
                    error "signal pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                        error "[$net getName] has a wire on TopMetal2"
                    }
                }
            }
        } elseif {[set wire [$net getWire]] ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set layer [$shape cget -layer]
                    if {[$layer getRoutingLevel] > $top_level} {
                        error "[$net getName] is routed on [$layer getName]"
                    }
                }
            }
        }
    }
    if {[[[ord::get_db] getTech] findLayer $signal_top_layer] eq "NULL"} {
        error "no layer $signal_top_layer"
    }
    format "signals up to %s, supply pins on %s, TopMetal2 empty" $target_top_layer $strap_layer
}

# scan: every flop a scan flop on scan_en, every clock gate's test enable on scan_en
item scan {
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set plain [dict keys $scan_flops]
    set scan_masters [dict values $scan_flops]
    set gates 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $plain} {
            error "[$inst getName] is a plain $master"
        }
        if {$master eq "sg13g2_slgcp_1"} {
            if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
                error "clock gate [$inst getName] has its test enable off $scan_enable_port"
            }
            incr gates
        }
        if {$master in $scan_masters} {
            if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
                error "[$inst getName] has its scan enable off $scan_enable_port"
            }
            incr flops
        }
    }
    if {$gates == 0} {
        error "no clock gates"
    }
    format "%d scan flops and %d clock gates on %s" $flops $gates $scan_enable_port
}

# chains from scan_in to scan_out, each on one clock
item chains {
    set scan_masters [dict values $scan_flops]
    set total 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set net [source_net [[$inst findITerm SCD] getNet]]
            if {$net eq "NULL"} {
                error "[$inst getName] has no scan input"
            }
            if {[info exists following($net)]} {
                error "[$net getName] feeds the scan inputs of [$inst getName] and [$following($net) getName]"
            }
            set following($net) $inst
            incr total
        }
    }
    set report {}
    set visited 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set end [output_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set clocks {}
        set length 0
        while {[info exists following($net)]} {
            set flop $following($net)
            unset following($net)
            dict set clocks [[source_net [[$flop findITerm CLK] getNet] sg13g2_slgcp_1] getName] 1
            set net [[$flop findITerm Q] getNet]
            incr length
        }
        if {$net ne $end} {
            error "chain $chain ends at [$net getName], not at scan_out\[$chain\]"
        }
        if {[dict size $clocks] != 1} {
            error "chain $chain mixes the clocks [dict keys $clocks]"
        }
        lappend report "$length on [dict keys $clocks]"
        incr visited $length
    }
    if {$visited != $total} {
        error "[expr {$total - $visited}] of $total scan flops are on no chain"
    }
    join $report ", "
}

puts "check: $failures failures"
if {$failures > 0} {
    exit 1
}
