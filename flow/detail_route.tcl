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

save_stage detail_route
