source [file join [file dirname [info script]] open.tcl]
open_stage $::env(STAGE)
read_constraints $::env(MODE)
source [file join $flow_dir wire_rc.tcl]
estimate_parasitics -placement

# cells as placed, without fill, tap or decap
set placed 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    incr placed
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "report: %s, %d placed cells, %.0f um2" $::env(MODE) $placed $area]
puts [format "report: setup wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# where the channels and the band landed
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp $sram_channel_pattern [$inst getName] -> channel
        lappend srams [list $channel $inst]
    }
}
set srams [lsort -integer -index 0 $srams]
set sram_count [llength $srams]
set core [$block getCoreArea]
foreach entry $srams {
    lassign $entry channel sram
    set prefix [regsub {\.[^.]*\.[^.]*$} [$sram getName] {}]
    set inside 0
    set total 0
    set column_left [expr {[$core xMin] + $channel * [$core dx] / $sram_count}]
    set column_right [expr {$column_left + [$core dx] / $sram_count}]
    foreach inst [$block getInsts] {
        if {[string first $prefix. [$inst getName]] != 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr total
        if {$x >= $column_left && $x < $column_right} {
            incr inside
        }
    }
    puts [format "report: channel %d, %d named cells, %.0f%% of them in its column" $channel $total [expr {100.0 * $inside / max($total, 1)}]]
}
foreach {fraction layer patterns} $band_groups {
    set xs {}
    set ys {}
    foreach cell [get_cells -quiet $patterns] {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    puts [format "report: band %-50s centre (%.0f, %.0f) um" $patterns \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
