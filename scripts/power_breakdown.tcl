set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# inputs
foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "power breakdown: FAIL, $name is not given or its file is missing or empty"
        exit 1
    }
}
set report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : ""}]
set signoff_mw [expr {[info exists ::env(POWER_SIGNOFF_MW)] ? $::env(POWER_SIGNOFF_MW) : ""}]

# Typical corner, as the workload's power is signed off, from the flow platform's copy of
# the cell library (revision 0.1.3) that the sign-off power run reads. The kit's revision
# 0.1.4 has other pin capacitances and gives about 0.8 mW more switching power.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
# the loads and drivers of the ports as the power run takes them from the constraints
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set annotated 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    } else {
        incr unannotated
    }
}
if {$annotated == 0} {
    puts "power breakdown: FAIL, the activity file sets no pin of this netlist"
    exit 1
}

set block [ord::get_db_block]
set flop_masters [dict values $scan_flops]

# Unit of a register, from its hierarchical name with the channel index dropped. A register
# that drives a unit's output takes the name of the net above it, so those names are mapped
# back to their units, and one that drives a clock gate's enable is counted in the gate's
# unit.
set output_units {
    term0 trunc term1 trunc product apod filtered0 fir filtered1 fir
    top0 focus top1 focus odd0 focus odd1 focus phase0 focus phase1 focus shift0 focus shift1 focus
    range_error focus write_count focus
    start_position regs start_rate regs acceleration regs steer0 regs steer1 regs weight regs aperture regs
    own0 tree own1 tree psum_out psum
    shadow_delay regfile shadow_length regfile line_count line
    reg_rdata regport access_data regport access_address regport access_valid regport access_write regport
}
proc unit_of {name} {
    global output_units
    set name [string map {\\ {}} $name]
    set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
    set leaf [regsub {_reg$} [lindex $parts end] {}]
    set parts [lrange $parts 0 end-1]
    set parts [lsearch -all -inline -not -exact $parts gen_channel]
    set parts [lsearch -all -inline -not -exact $parts u_channel]
    set parts [lsearch -all -inline -not -regexp $parts {_gate$}]
    if {[dict exists $output_units $leaf]} {
        return [dict get $output_units $leaf]
    }
    if {[llength $parts] == 0} {
        return [expr {[string match gen_channel* $name] ? "channel" : "top"}]
    }
    set unit [regsub {^u_} [lindex $parts end] {}]
    return [regsub {[01]$} $unit {}]
}

# clock network: cells that drive a clock net, the tree's dummy loads and the clock gates
proc on_clock_net {inst} {
    set drives 0
    set output 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set output 1
            if {[$net getSigType] eq "CLOCK"} {
                set drives 1
            }
        }
    }
    if {!$output} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set drives 1
            }
        }
    }
    return $drives
}

# power of every leaf instance: internal, switching and leakage in W
set power [dict create]
set group [dict create]
set registers_of [dict create]
foreach cell [sta::network_leaf_instances] {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    dict set power $name [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 2]
    if {[$master isBlock]} {
        dict set group $name sram
    } elseif {[$master getName] in $flop_masters} {
        dict set group $name "register [unit_of $name]"
        dict lappend registers_of [unit_of $name] $cell
    } elseif {[on_clock_net $inst]} {
        dict set group $name clock
    } elseif {[string match sg13g2_tie* [$master getName]] || [string match sg13g2_fill* [$master getName]] \
        || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
        dict set group $name "ties, fill and diodes"
    }
}

# Combinational cells carry no unit name after flat synthesis. Each goes to the unit of
# the first registers whose data cone holds it, units in order of size.
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::registers_of $b]] - [llength [dict get $::registers_of $a]]}}}} [dict keys $registers_of]]
foreach unit $order {
    set pins [get_pins -of_objects [dict get $registers_of $unit] -filter "direction == input"]
    foreach cell [get_fanin -to $pins -only_cells -flat] {
        set name [get_full_name $cell]
        if {![dict exists $group $name]} {
            dict set group $name "logic $unit"
        }
    }
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
foreach cell [get_fanin -to $sram_inputs -only_cells -flat] {
    set name [get_full_name $cell]
    if {![dict exists $group $name]} {
        dict set group $name "logic sram inputs"
    }
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" *] -only_cells -flat] {
    set name [get_full_name $cell]
    if {![dict exists $group $name]} {
        dict set group $name "logic outputs"
    }
}

# The register clock pins' share is the registers' internal power with every other pin of
# every register at rest, which leaves the power of the clock edges alone.
set clock_part [dict create]
set resting {}
foreach unit [dict keys $registers_of] {
    foreach pin [get_pins -of_objects [dict get $registers_of $unit]] {
        if {[get_property $pin direction] ne "internal" && [get_property $pin lib_pin_name] ne "CLK"} {
            lappend resting $pin
        }
    }
}
foreach pin $resting {
    sta::set_power_pin_activity $pin 0 0
}
foreach unit [dict keys $registers_of] {
    foreach cell [dict get $registers_of $unit] {
        dict set clock_part [get_full_name $cell] [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
    }
}

# sums in mW
set sums [dict create]
set total {0 0 0}
dict for {name figures} $power {
    set key [expr {[dict exists $group $name] ? [dict get $group $name] : "logic unreached"}]
    lassign $figures internal switching leakage
    if {[string match "register *" $key]} {
        set edge [dict get $clock_part $name]
        set entry [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
        dict set sums $key [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $internal - $edge}] \
            [expr {[lindex $entry 2] + $switching}] [expr {[lindex $entry 3] + $leakage}] [expr {[lindex $entry 4] + $edge}]]
    } else {
        set entry [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
        dict set sums $key [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $internal}] \
            [expr {[lindex $entry 2] + $switching}] [expr {[lindex $entry 3] + $leakage}] [lindex $entry 4]]
    }
    set total [list [expr {[lindex $total 0] + $internal}] [expr {[lindex $total 1] + $switching}] [expr {[lindex $total 2] + $leakage}]]
}

set lines {}
lappend lines [format "%-34s %7s %9s %9s %9s %9s %9s" group cells internal switching leakage "clock pin" total]
set rows {}
dict for {key entry} $sums {
    lassign $entry count internal switching leakage edge
    lappend rows [list $key $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$edge * 1e3}] \
        [expr {($internal + $switching + $leakage + $edge) * 1e3}]]
}
foreach row [lsort -real -decreasing -index 6 $rows] {
    lappend lines [format "%-34s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
set sum_mw [expr {([lindex $total 0] + [lindex $total 1] + [lindex $total 2]) * 1e3}]
lappend lines [format "%-34s %7d %9.3f %9.3f %9.3f %9s %9.3f" total [dict size $power] \
    [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] [expr {[lindex $total 2] * 1e3}] "" $sum_mw]
lappend lines "pins with activity from the file: $annotated, without: $unannotated"
if {$signoff_mw ne ""} {
    lappend lines [format "sign-off power_mw %.3f, difference %+.3f mW" $signoff_mw [expr {$sum_mw - $signoff_mw}]]
}
puts [join $lines \n]
if {[info exists ::env(POWER_GROUPS)]} {
    set file [open $::env(POWER_GROUPS) w]
    dict for {name figures} $power {
        puts $file [join [list $name [expr {[dict exists $group $name] ? [dict get $group $name] : "logic unreached"}] {*}$figures] \t]
    }
    close $file
}
if {$report ne ""} {
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
}
