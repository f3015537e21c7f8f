source [file join [file dirname [info script]] settings.tcl]
set database $::env(DATABASE)
set views $::env(VIEWS)
set constraint_dir [file join [file dirname [info script]] .. constraints]
file mkdir $views
set_thread_count 4

# Sign-off extracts with the kit's rules and its own via resistances (ohm per cut), and
# scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 fast 0.88}

# one corner a session, so that no view takes another corner's delays
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_db $database

    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -gndc_factor $scale -cc_factor $scale
    write_spef $views/${design}_$corner.spef

    # The budgets count from the clock arrival with these wires, so the SPEF comes before
    # the constraints. The chip top counts its own port drivers.
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_views 1
    read_sdc [file join $constraint_dir func.sdc]
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    puts "views: $corner corner, capacitance x $scale, ${design}_$corner.spef and ${design}_$corner.lib"
    exit
}

# The constraints of each mode are read at both corners, because their budgets count from
# the register nearest the mean clock arrival at every corner.
set mode $::env(MODE)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
foreach corner {slow fast} {
    read_spef -corner $corner $views/${design}_$corner.spef
}
set ::clock_tree_built 1
set ::timing_views 1
read_sdc [file join $constraint_dir $mode.sdc]
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "views: $mode mode, ${design}_$mode.sdc"

# the corner-free views, once
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $filler_cells $views/$design.v
    puts "views: $design.lef and $design.v"
}
