source [file join [file dirname [info script]] open.tcl]
open_stage grid
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]

pad_eco_sites

# one tie cell for each pin it holds, so that placement sets it beside that pin
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}
global_connect

# The partial-sum registers and the adder trees are set along the east-west band: the
# partial sums in the rows at the height of their pins (input at the west edge, relay at
# three eighths, add stage and tree roots at the centre, output at the east edge), and the
# first tree level in the rows above, between the two channels that each adder takes. The
# relay stands near the add stage because the adder's own delay comes after it, while the
# stage before it is wire alone. They hold still while the rest
# is placed around them, and are free to move again afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_box [[lindex [[$block findBTerm psum_in_valid] getBPins] 0] getBBox]
set band_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set band_row [expr {($band_centre - [$core yMin]) / $row_height - $band_rows / 2}]
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set flop_masters [dict values $scan_flops]
set held {}
foreach {fraction layer patterns} $band_groups {
    set insts {}
    foreach cell [get_cells -quiet $patterns] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $flop_masters} {
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        error "global place: no flops match $patterns"
    }
    set pitch 0
    foreach inst $insts {
        set pitch [expr {max($pitch, [[$inst getMaster] getWidth] + 2 * $eco_padding * $site_width)}]
    }
    set width [expr {int(ceil([llength $insts] / double($band_rows))) * $pitch}]
    set left [expr {int([$core xMin] + $fraction * [$core dx] - $width / 2)}]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - $width)}]
    set left [expr {$left - ($left - [$core xMin]) % $site_width}]
    set index 0
    foreach inst $insts {
        set y [expr {[$core yMin] + ($band_row + $layer * $band_rows + $index % $band_rows) * $row_height}]
        $inst setOrient $row_orient($y)
        $inst setLocation [expr {$left + ($index / $band_rows) * $pitch}] $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
    puts [format "global place: %d band flops at %.3f of the core width, %.0f um wide" \
        [llength $insts] $fraction [expr {$width / double($dbu)}]]
}

# the ci flow judges legality and constraints only, so it leaves timing and routability out
if {$flow_mode eq "ci"} {
    set modes {}
} else {
    set modes {-timing_driven -routability_driven}
}
global_placement -density $place_density {*}$modes

foreach inst $held {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
