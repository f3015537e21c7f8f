source [file join [file dirname [info script]] open.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set track_x 0.48
set track_y 0.42

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc place_vertical {names layer x_values y} {
    foreach name $names x $x_values {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
    }
}

proc place_horizontal {names layer x y_values} {
    foreach name $names y $y_values {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
}

# pin positions spread around a centre at a pitch of whole tracks
proc spread {count centre pitch track} {
    set positions {}
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [snap [expr {$first + $index * $pitch}] $track]
    }
    return $positions
}

# srams by channel, west to east
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp $sram_channel_pattern [$inst getName] -> channel
        set box [$inst getBBox]
        lappend srams [list $channel [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}]]
    }
}
set srams [lsort -integer -index 0 $srams]
set sram_count [llength $srams]
set sram_top [lindex $srams 0 3]
set centre_index [expr {$sram_count / 2 - 1}]
set gap_west [lindex $srams $centre_index 2]
set gap_east [lindex $srams [expr {$centre_index + 1}] 1]
set gap_centre [expr {($gap_west + $gap_east) / 2}]

# adc samples above their channel columns
set north_pitch [expr {4 * $track_x}]
foreach entry $srams {
    lassign $entry channel west east
    set bits [bus adc_data [expr {12 * $channel}] [expr {12 * $channel + 11}]]
    place_vertical $bits $north_pin_layer [spread 12 [expr {($west + $east) / 2}] $north_pitch $track_x] $die_height
}

# core clock, reset and adc framing at the north centre
set centre_names {adc_valid adc_start core_clk core_rst_n}
place_vertical $centre_names $north_pin_layer \
    [spread [llength $centre_names] [expr {$die_width / 2}] [expr {2 * $north_pitch}] $track_x] $die_height

# partial sums at the height of the east-west band, each out bit level with its in bit
set band_centre [expr {($sram_top + $sram_halo + $core_top) / 2}]
set psum_in_names [concat [bus psum_in 0 23] psum_in_valid [bus psum_in 24 47]]
set psum_out_names [concat [bus psum_out 0 23] psum_out_valid [bus psum_out 24 47]]
set side_pitch [expr {4 * $track_y}]
set band_y [spread [llength $psum_in_names] $band_centre $side_pitch $track_y]
place_horizontal $psum_in_names $side_pin_layer 0 $band_y
place_horizontal $psum_out_names $side_pin_layer $die_width $band_y
puts [format "pins: partial-sum band centre at %.2f um, %.2f um tall" $band_centre \
    [expr {[lindex $band_y end] - [lindex $band_y 0]}]]

# register port, port clock and scan in the centre gap, on alternating layers so that
# neighbours on one layer stand four tracks apart
set south_names [concat \
    [bus scan_in 0 7] scan_en scan_mode \
    reg_req reg_write [bus reg_addr 0 7] [bus reg_wdata 0 15] \
    port_clk port_rst_n \
    reg_ack [bus reg_rdata 0 15] \
    [bus scan_out 0 7]]
set south_x [spread [llength $south_names] $gap_centre [expr {2 * $track_x}] $track_x]
if {[lindex $south_x 0] < $gap_west + 2 || [lindex $south_x end] > $gap_east - 2} {
    error "pins: [llength $south_names] south pins do not fit the centre gap"
}
set index 0
foreach name $south_names x $south_x {
    place_vertical [list $name] [lindex $south_pin_layers [expr {$index % 2}]] [list $x] 0
    incr index
}
puts [format "pins: %d south pins from %.2f to %.2f um in the centre gap %.2f to %.2f um" \
    [llength $south_names] [lindex $south_x 0] [lindex $south_x end] $gap_west $gap_east]

# every port has a place
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}

save_stage pins
