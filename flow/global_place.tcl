source [file join [file dirname [info script]] open.tcl]
open_stage grid
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]

pad_eco_sites

# one tie cell for each pin it holds, so that placement sets it beside that pin
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# the ci flow judges legality and constraints only, so it leaves timing and routability out
if {$flow_mode eq "ci"} {
    set modes {}
} else {
    set modes {-timing_driven -routability_driven}
}
global_placement -density $place_density {*}$modes

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
