foreach name {START FINAL} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "frozen: no database given in $name"
    }
}
read_db $::env(FINAL)
if {[info exists ::env(CASE)]} {
    foreach case $::env(CASE) {
        source $case
    }
}
set final_block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]

set sram_pattern RM_IHPSG13_1P_*
set top_layer Metal5
set differences 0
proc differ {message} {
    global differences
    puts "FAIL $message"
    incr differences
}

proc point {block x y} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [format "(%.3f, %.3f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# location, orientation and placement status of every SRAM
proc srams {block} {
    global sram_pattern
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[string match $sram_pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict set found [$inst getName] "[[$inst getMaster] getName] at [point $block $x $y] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    return $found
}

# Every supply wire and via up to Metal5, counted by net, layer or via, and box. The via
# masters are kept apart, so that a master changed in place is seen as well.
proc grid {block} {
    global top_layer via_masters
    set top [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getRoutingLevel] > $top} {
                        continue
                    }
                    if {![dict exists $via_masters [$via getName]]} {
                        dict set via_masters [$via getName] [via_shape $block $via]
                    }
                    set where [point $block {*}[$box getViaXY]]
                    dict incr shapes "[$net getName] via [$via getName] at $where"
                } else {
                    set layer [$box getTechLayer]
                    if {[$layer getRoutingLevel] > $top} {
                        continue
                    }
                    set width [format %.3f [expr {min([$box getDX], [$box getDY]) / double([$block getDbUnitsPerMicron])}]]
                    set from [point $block [$box xMin] [$box yMin]]
                    set to [point $block [$box xMax] [$box yMax]]
                    dict incr shapes "[$net getName] [$layer getName] [string tolower [$box getWireShapeType]] $from to $to, width $width um"
                }
            }
        }
    }
    return $shapes
}

proc via_shape {block via} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes "[[$box getTechLayer] getName] [point $block [$box xMin] [$box yMin]] [point $block [$box xMax] [$box yMax]]"
    }
    return [lsort $boxes]
}

# srams
set start_srams [srams $start_block]
set final_srams [srams $final_block]
if {[dict size $start_srams] == 0} {
    differ "no SRAM in the start database"
}
dict for {name place} $start_srams {
    if {![dict exists $final_srams $name]} {
        differ "sram $name: $place in the start, missing in the final"
    } elseif {[dict get $final_srams $name] ne $place} {
        differ "sram $name: $place in the start, [dict get $final_srams $name] in the final"
    }
}
dict for {name place} $final_srams {
    if {![dict exists $start_srams $name]} {
        differ "sram $name: $place in the final only"
    }
}

# grid below TopMetal1
set via_masters [dict create]
set start_grid [grid $start_block]
set start_vias $via_masters
set via_masters [dict create]
set final_grid [grid $final_block]
set final_vias $via_masters
if {[dict size $start_grid] == 0} {
    differ "no supply wire up to $top_layer in the start database"
}
dict for {shape count} $start_grid {
    set other [expr {[dict exists $final_grid $shape] ? [dict get $final_grid $shape] : 0}]
    if {$other < $count} {
        differ "grid: $shape, [expr {$count - $other}] missing in the final"
    }
}
dict for {shape count} $final_grid {
    set other [expr {[dict exists $start_grid $shape] ? [dict get $start_grid $shape] : 0}]
    if {$other < $count} {
        differ "grid: $shape, [expr {$count - $other}] added in the final"
    }
}
dict for {name boxes} $start_vias {
    if {[dict exists $final_vias $name] && [dict get $final_vias $name] ne $boxes} {
        differ "via master $name: [join $boxes {, }] in the start, [join [dict get $final_vias $name] {, }] in the final"
    }
}

set shape_count [tcl::mathop::+ 0 {*}[dict values $start_grid]]
puts "frozen: [dict size $start_srams] SRAMs and $shape_count supply shapes up to $top_layer\
    ([dict size $start_vias] via masters) compared"
puts "frozen: $differences differences"
if {$differences > 0} {
    exit 1
}
