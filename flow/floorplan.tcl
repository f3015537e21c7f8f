source [file join [file dirname [info script]] open.tcl]
open_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_db [$lib findSite $site]
    if {$site_db ne "NULL"} {
        break
    }
}
set row_height [expr {[$site_db getHeight] / double($dbu)}]
set site_width [expr {[$site_db getWidth] / double($dbu)}]

# area after scan replacement
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_area $area
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_count [llength $srams]
set target_core_area [expr {($cell_area + $sram_count * $sram_area) / $utilization}]

# Outline of ratio 5:1 whose core rows gave the target area most closely at RTL freeze.
# The outline is frozen since then, so the rows are a setting, and the rows that this
# netlist's own area would give are only reported.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set best_error inf
for {set rows 100} {$rows < 400} {incr rows} {
    set die_height [expr {$rows * $row_height + 2 * $margin_y}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    set error [expr {abs($core_width * $rows * $row_height - $target_core_area)}]
    if {$error < $best_error} {
        set best_error $error
        set area_rows $rows
    }
}
set best_rows $core_rows
puts [format "floorplan: %.0f um2 of cells and %d srams would give %d rows, the frozen outline has %d" \
    $cell_area $sram_count $area_rows $best_rows]
set die_height [expr {$best_rows * $row_height + 2 * $margin_y}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_right [expr {$margin_x + floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_top [expr {$die_height - $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_width [expr {$core_right - $margin_x}]
set core_height [expr {$core_top - $margin_y}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, %d srams %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
    $cell_area $sram_count [expr {$sram_count * $sram_area}] $core_width $core_height $core_area $die_width $die_height]
puts [format "floorplan: utilization %.4f, aspect %.4f" \
    [expr {($cell_area + $sram_count * $sram_area) / $core_area}] [expr {$die_width / $die_height}]]

# sram row, channel 0 at the west end
set ordered {}
foreach inst $srams {
    if {![regexp $sram_channel_pattern [$inst getName] -> channel]} {
        error "floorplan: no channel index in [$inst getName]"
    }
    lappend ordered [list $channel $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set sram_master_db [[lindex $ordered 0 1] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# gaps follow the channel columns where they can, the centre gap opens to its minimum
# and the side gaps shrink to make room for it
set column_width [expr {$core_width / $sram_count}]
set centre_index [expr {$sram_count / 2 - 1}]
set free_width [expr {$core_width - $sram_count * $sram_width}]
set centre_gap [expr {max($centre_gap_min, $column_width - $sram_width)}]
set side_gap [expr {min($column_width - $sram_width, ($free_width - $centre_gap) / ($sram_count - 2))}]
set end_margin [expr {($free_width - $centre_gap - ($sram_count - 2) * $side_gap) / 2}]
if {$side_gap < $side_gap_min || $end_margin < 0 || $sram_height > $core_height / 2} {
    error [format "floorplan: sram row does not fit the core (side gap %.2f um, end margin %.2f um); turn the srams" \
        $side_gap $end_margin]
}
puts [format "floorplan: sram row column %.2f um, centre gap %.2f um, side gaps %.2f um, end margins %.2f um" \
    $column_width $centre_gap $side_gap $end_margin]

set x [expr {$margin_x + $end_margin}]
set sram_boxes {}
foreach entry $ordered {
    lassign $entry channel inst
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    lappend sram_boxes [list $x [expr {$x + $sram_width}]]
    set x [expr {$x + $sram_width + ($channel == $centre_index ? $centre_gap : $side_gap)}]
}

# Rows end at the halo, and beside the srams only the centre gap keeps its rows. The rule
# was made for gaps of about 15 um, whose rails would reach no top strap. The gaps as built
# are 182 um wide and cross two straps of each supply, so their area is left for a later
# revision to recover.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set gap_top [expr {$margin_y + $sram_height + $sram_halo}]
set centre_west [expr {round([lindex $sram_boxes $centre_index 1] * $dbu)}]
set centre_east [expr {round([lindex $sram_boxes [expr {$centre_index + 1}] 0] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($gap_top * $dbu) && ([$box xMin] < $centre_west || [$box xMax] > $centre_east)} {
        odb::dbRow_destroy $row
    }
}
for {set index 0} {$index < $sram_count - 1} {incr index} {
    if {$index == $centre_index} {
        continue
    }
    set west [lindex $sram_boxes $index 1]
    set east [lindex $sram_boxes [expr {$index + 1}] 0]
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($margin_y * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($gap_top * $dbu)}]
}
foreach {west east} [list $margin_x [lindex $sram_boxes 0 0] [lindex $sram_boxes end 1] $core_right] {
    if {$east > $west} {
        odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($margin_y * $dbu)}] \
            [expr {round($east * $dbu)}] [expr {round($gap_top * $dbu)}]
    }
}

save_stage floorplan
