source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set views $build_dir/views
file mkdir $views
set_thread_count 4

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb

# The extraction rules are nominal, so every corner's SPEF holds the same values.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -cc_model 12 -max_res 0 -context_depth 10
write_spef $views/${design}_$corner.spef

# timing model from the functional constraints without port drivers
set ::clock_tree_built 1
set ::timing_views 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $views/${design}_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# the corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $filler_cells $views/$design.v
    write_sdc -no_timestamp $views/$design.sdc
}
