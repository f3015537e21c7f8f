# Usage over capacity of the global router's grid, summed over rows of GCells across the
# whole width. The usage counts what the layer adjustments and the SRAMs take away, so it
# is higher than the router's own report, and compares only builds of one floorplan.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "usage: $::env(DATABASE) holds no global-route grid"
}
set dbu [$block getDbUnitsPerMicron]
set rows [$grid getGridY]
set columns [$grid getGridX]
set regions {
    "SRAM pin edge" 194.4 230.4
    "partial-sum band" 410.4 554.4
}
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach {name low high} $regions {
        set capacity 0
        set usage 0
        set full 0
        set cells 0
        for {set y_index 0} {$y_index < [llength $rows]} {incr y_index} {
            set y [expr {[lindex $rows $y_index] / double($dbu)}]
            if {$y < $low || $y >= $high} {
                continue
            }
            for {set x_index 0} {$x_index < [llength $columns]} {incr x_index} {
                set cell_capacity [$grid getCapacity $layer $x_index $y_index]
                set cell_usage [$grid getUsage $layer $x_index $y_index]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                incr cells
                if {$cell_usage >= $cell_capacity} {
                    incr full
                }
            }
        }
        if {$cells == 0} {
            error "usage: no GCell of $layer_name in $name"
        }
        puts [format "usage: %s %s, %.1f%% of capacity, %d of %d GCells at capacity" $name $layer_name \
            [expr {100.0 * $usage / max($capacity, 1)}] $full $cells]
    }
}
