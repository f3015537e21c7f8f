source [file join [file dirname [info script]] open.tcl]
open_stage $::env(STAGE)
set mode $::env(MODE)
set block [ord::get_db_block]
set failures 0

# constraints: every register clocked once, with no loop; the endpoints that this mode
# leaves untimed are listed, and the make target fails on those that no mode times
read_constraints $mode
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
if {[string trim $findings] ne ""} {
    puts $findings
    incr failures
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set untimed [sta::redirect_string_end]
set handle [open $build_dir/$::env(STAGE)/untimed_$mode.txt w]
foreach line [split $untimed "\n"] {
    if {[string match "  *" $line]} {
        puts $handle [string trim $line]
    }
}
close $handle

# macros placed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "audit: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "audit: macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "audit: macro $name is off the manufacturing grid"
        incr failures
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            puts "audit: macros $name and $other overlap"
            incr failures
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its supply net, and both grids whole
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "audit: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr failures
        }
    }
}
# cells that global placement left off the rows touch no rail yet, so the grid alone is checked then
set legal [expr {$::env(STAGE) ni {global_place chains}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        puts "audit: $net grid: $message"
        incr failures
    }
}

puts "audit: $mode, [llength [dict keys $boxes]] macros, $supply_pins supply pins, $failures failures"
if {$failures > 0} {
    exit 1
}
