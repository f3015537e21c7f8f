source [file join [file dirname [info script]] open.tcl]
open_stage chains
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]
pad_eco_sites
set_dont_use $dont_use

# Global placement set one tie cell beside each tied pin. Here the pins of each small
# neighbourhood share one cell, at most tie_share_pins of them within tie_share_reach of
# the first, so that the kit's fanout limit leaves one load free for the eco stages, which
# move pins onto the nearest tie net.
proc share_ties {master port} {
    global tie_share_pins tie_share_reach
    set block [ord::get_db_block]
    set reach [expr {$tie_share_reach * [$block getDbUnitsPerMicron]}]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                set box [[$iterm getInst] getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $inst]
            }
        }
    }
    set pins [lsort -integer -index 0 $pins]
    set bins [dict create]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins $index] x y
        dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    }
    set taken [lrepeat [llength $pins] 0]
    set kept 0
    set removed 0
    for {set seed 0} {$seed < [llength $pins]} {incr seed} {
        if {[lindex $taken $seed]} {
            continue
        }
        lassign [lindex $pins $seed] x y iterm tie
        set near {}
        foreach column [list -1 0 1] {
            foreach row [list -1 0 1] {
                set key [list [expr {$x / $reach + $column}] [expr {$y / $reach + $row}]]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach other [dict get $bins $key] {
                    lassign [lindex $pins $other] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$other != $seed && ![lindex $taken $other] && $distance <= $reach} {
                        lappend near [list $distance $other]
                    }
                }
            }
        }
        set members [list $seed]
        foreach entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $near]] 0 [expr {$tie_share_pins - 2}]] {
            lappend members [lindex $entry 1]
        }
        set net [[$tie findITerm $port] getNet]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lset taken $member 1
            lassign [lindex $pins $member] member_x member_y member_iterm member_tie
            incr sum_x $member_x
            incr sum_y $member_y
            if {$member_tie eq $tie} {
                continue
            }
            set old [$member_iterm getNet]
            $member_iterm disconnect
            $member_iterm connect $net
            if {[llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $member_tie
                odb::dbNet_destroy $old
                incr removed
            }
        }
        set count [llength $members]
        $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr kept
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [llength [[[$inst findITerm $port] getNet] getITerms]] > $tie_share_pins + 1} {
            error "place: [$inst getName] holds more than $tie_share_pins pins"
        }
    }
    puts "place: $master holds [llength $pins] pins with $kept cells, $removed removed"
}

foreach tie [list $tie_low $tie_high] {
    share_ties {*}$tie
}

# a buffer at each port that switches, beside its pin, so that the chip top sees one cell
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# electrical repair on placement parasitics, with margin for the typical corner's tighter
# SRAM input slew limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_worst_slack -max

# Setup repair before the tree, from placement wires. Its rebuffering strung forty single
# buffers in a row on the alignment buffer's select path and then gave up, so the long
# wires get their buffers from repair_design alone.
if {$flow_mode ne "ci"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

# legal rows, with the new buffers on the supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# slow corner, func, placement parasitics
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end

save_stage place
