source [file join [file dirname [info script]] open.tcl]
open_stage chains
read_flow_constraints
source [file join $flow_dir wire_rc.tcl]
pad_eco_sites
set_dont_use $dont_use

# a buffer at each port that switches, beside its pin, so that the chip top sees one cell
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# electrical repair on placement parasitics, with margin for the typical corner's tighter
# SRAM input slew limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
report_worst_slack -max

# Setup repair before the tree, from placement wires. Its rebuffering strung forty single
# buffers in a row on the alignment buffer's select path and then gave up, so the long
# wires get their buffers from repair_design alone.
if {$flow_mode ne "ci"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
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
