if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    error "pins: no database given in DATABASE"
}
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    foreach case $::env(CASE) {
        source $case
    }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set sram_pattern RM_IHPSG13_1P_*

proc box {rect} {
    global dbu
    return [format "(%.3f, %.3f) (%.3f, %.3f)" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
        [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

# outline
set lines {}
lappend lines "die [box [$block getDieArea]]"
lappend lines "core [box [$block getCoreArea]]"

# every pin shape, with its layer, direction and placement status
set die [$block getDieArea]
set edges [dict create north {} south {} east {} west {}]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend shapes "[[$pin_box getTechLayer] getName] [box $pin_box] [string tolower [$bpin getPlacementStatus]]"
        }
    }
    if {[llength $shapes] == 0} {
        lappend shapes "unplaced"
    }
    foreach shape [lsort $shapes] {
        lappend lines "pin [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $shape"
    }

    # the edge a signal pin touches, for the order along it
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box yMax] >= [$die yMax]} {
        dict lappend edges north [list $centre_x [$bterm getName]]
    } elseif {[$pin_box yMin] <= [$die yMin]} {
        dict lappend edges south [list $centre_x [$bterm getName]]
    } elseif {[$pin_box xMax] >= [$die xMax]} {
        dict lappend edges east [list $centre_y [$bterm getName]]
    } elseif {[$pin_box xMin] <= [$die xMin]} {
        dict lappend edges west [list $centre_y [$bterm getName]]
    } else {
        lappend lines "pin [$bterm getName] off every edge"
    }
}

# pin order, west to east on the north and south edges, south to north on the others
dict for {edge pins} $edges {
    set names [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
    lappend lines "order $edge [llength $names]: [join $names { }]"
}

# srams
set srams 0
foreach inst [$block getInsts] {
    if {[string match $sram_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend lines [format "sram %s %s at (%.3f, %.3f) %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] [string tolower [$inst getPlacementStatus]]]
        incr srams
    }
}
set lines [lsort $lines]
puts "pins: [llength [$block getBTerms]] ports, $srams SRAMs, [llength $lines] lines read from $::env(DATABASE)"

# write the reference, or compare with it
if {[info exists ::env(WRITE)]} {
    set handle [open $::env(WRITE) w]
    puts $handle "# Outline, pins, pin order and SRAM places of the routed base, written by"
    puts $handle "# scripts/pin_compare.tcl (make pin-reference) from [file tail $::env(DATABASE)] of $::env(SOURCE)."
    puts $handle [join $lines "\n"]
    close $handle
    puts "pins: [llength $lines] lines written to $::env(WRITE)"
    exit 0
}
if {![info exists ::env(REFERENCE)] || ![file isfile $::env(REFERENCE)]} {
    error "pins: no reference given in REFERENCE"
}
set handle [open $::env(REFERENCE)]
set reference [lsearch -all -inline -not -regexp [split [string trimright [read $handle] "\n"] "\n"] {^#}]
close $handle
if {[llength $reference] == 0} {
    error "pins: the reference $::env(REFERENCE) holds no line"
}
set differences 0
foreach line $reference {
    if {[lsearch -exact -sorted $lines $line] < 0} {
        puts "FAIL reference only: $line"
        incr differences
    }
}
set reference [lsort $reference]
foreach line $lines {
    if {[lsearch -exact -sorted $reference $line] < 0} {
        puts "FAIL database only: $line"
        incr differences
    }
}
puts "pins: [llength $reference] reference lines compared"
puts "pins: $differences differences"
if {$differences > 0} {
    exit 1
}
