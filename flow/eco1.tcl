source [file join [file dirname [info script]] eco.tcl]

# Rounding adds the kept bit 3 of the product to bits 21 to 4 on their way into the
# truncation register. An incrementer with a ripple carry, one exclusive-or and one AND
# gate a bit, sits between each product register and its term1 register.
for {set channel 0} {$channel < $channels} {incr channel} {
    set prefix "gen_channel\\\[$channel\\\].u_channel"
    set carry [pin_net [register "$prefix.u_apod.rounding_bit_reg"] Q]
    for {set bit 0} {$bit < 18} {incr bit} {
        set term [register "$prefix.term1\\\[$bit\\\]_reg"]
        set delayed [pin_net $term D]
        set product [source_net $delayed]
        set source [expr {$bit + 4}]
        if {![string match "*product\\\\\\\[$source\\\\\\\]_reg" [[driver $product] getName]]} {
            error "eco: [$term getName] takes [[driver $product] getName], not product bit $source"
        }

        # the sum takes the product after any hold buffer, the carry before it
        set sum [new_net eco1_ch${channel}_sum$bit]
        add_cell sg13g2_xor2_1 eco1_ch${channel}_xor$bit [list A $delayed B $carry X $sum]
        move_pin $term D $sum
        if {$bit < 17} {
            set next [new_net eco1_ch${channel}_carry[expr {$bit + 1}]]
            add_cell sg13g2_and2_1 eco1_ch${channel}_and[expr {$bit + 1}] [list A $product B $carry X $next]
            set carry $next
        }
    }
}

# CONFIG bits 15:8 read 0x02
revision_bit9
revision_clear_bit8

# counts ahead of routing
set changes [count_changes]
if {$changes > 300} {
    error "eco: $changes cells added or moved, over the limit of 300"
}

# Hold at the touched inputs is mended and routed again, for three rounds at most, since a
# mended input can put its neighbour under the margin. After the third route, inputs under
# the margin are kept if they hold the flow's own margin after global route, because each
# new route moved a few inputs from just above 0.1 ns to just below it (run 28).
route_revision 1
extract_corners routed
report_slack "round 1, extracted"
for {set round 1} {$round < 3 && [mend_endpoints $round] > 0} {incr round} {
    count_changes
    route_revision [expr {$round + 1}]
    extract_corners mended
    report_slack "round [expr {$round + 1}], extracted"
}
if {$round == 3} {
    set worst inf
    foreach corner {slow fast} {
        foreach {pin setup hold} [endpoint_slack [touched_endpoints] $corner] {
            if {$setup < 0.0} {
                error "eco: [get_full_name $pin] misses setup by [expr {-$setup}] ns at the $corner corner"
            }
            set worst [expr {min($worst, $hold)}]
        }
    }
    puts [format "eco: round 3, touched register inputs hold %.3f ns at worst" $worst]
    if {$worst < $route_hold_margin} {
        error "eco: touched register inputs under $route_hold_margin ns of hold after three rounds"
    }
}
count_changes
progress "done"
