set corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
open_stage cts
set ::clock_tree_built 1
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]
source [file join $flow_dir wire_rc_fast.tcl]

# Routing resources are cut hardest on the crowded lower layers, which keeps the detailed
# router's work on Metal2 short.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -critical_nets_percentage 20 \
    -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# Repair on global-route parasitics where the routes took detours that placement did not
# see. The incremental router follows each change, and the placer legalizes it.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns before repair" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_margin || $hold_slack < $route_hold_margin} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_repair.rpt
    estimate_parasitics -global_routing
}

# diodes where the antenna rules need them, and the routes mended around them
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
global_connect
check_antennas

# timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner $corners {
    puts "global route: $corner corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

save_stage global_route
