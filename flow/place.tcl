source [file join [file dirname [info script]] open.tcl]
open_stage chains
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]
pad_eco_sites
set_dont_use $dont_use

# electrical repair on placement parasitics
estimate_parasitics -placement
repair_design
report_worst_slack -max

# setup repair before the tree, from placement wires
if {$flow_mode ne "ci"} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
}

# legal rows, with the new buffers on the supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# slow corner, func, placement parasitics
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end

save_stage place
