source [file join [file dirname [info script]] open.tcl]
open_stage global_route

# fill without decap ahead of routing, so the router sees it
filler_placement $filler_cells
global_connect
check_placement -verbose

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
detailed_route -output_drc $build_dir/detail_route/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detail route: $violations violations"

# Detailed routing lengthens some nets past what the diodes of global route allow. Each
# round takes the fill out, adds diodes where the routed nets break a rule, puts the fill
# back and routes again, until no net breaks one or the rounds run out.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set nets [check_antennas]
    puts "detail route: antenna round $round, $nets nets over the ratio"
    if {$nets == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
    global_connect
    detailed_placement
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/detail_route/drc_$round.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "detail route: $violations violations after antenna round $round"
}
if {$round == $antenna_rounds} {
    puts "detail route: [check_antennas] nets still over the antenna ratio"
}

save_stage detail_route
