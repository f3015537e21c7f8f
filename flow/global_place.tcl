source [file join [file dirname [info script]] open.tcl]
open_stage grid
read_constraints func
source [file join $flow_dir wire_rc.tcl]

pad_eco_sites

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
