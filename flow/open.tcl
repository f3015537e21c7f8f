source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "full"}]
set_thread_count $thread_count

# stages from the clock tree on time the slow and the fast corner together
if {[info exists corners]} {
    define_corners {*}$corners
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# each stage starts from the database of the one before
proc open_stage {previous} {
    global build_dir design
    read_db $build_dir/$previous/$design.odb
}

# The flow leaves the scan controls free, so that it buffers their nets and repairs the
# shift paths as well; the modes hold them only at sign-off.
# The scan inputs and outputs get the budgets of the shift mode at their minimum as well, so
# that the flow repairs their hold paths, which the functional constraints leave unchecked.
proc read_flow_constraints {} {
    read_constraints func
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set core_outside [at_mean_arrival core_clk]
    set port_outside [at_mean_arrival port_clk]
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_outside -min 0.0 $core_scan_in
    set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$core_outside -min 0.0 $core_scan_out
    set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[7]}]
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
}

# a constraint that names nothing stops the flow
proc read_constraints {mode} {
    global flow_dir
    sta::redirect_string_begin
    read_sdc [file join $flow_dir .. constraints $mode.sdc]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {WARNING STA|Warning:} $messages]} {
        error "constraints: $mode.sdc names something that does not exist"
    }
}

# placement padding lives in the session, so every placing stage sets it again
proc pad_eco_sites {} {
    global eco_patterns eco_padding
    set cells [get_cells -quiet $eco_patterns]
    set_placement_padding -global -left 0 -right 0
    if {[llength $cells] > 0} {
        set_placement_padding -instances $cells -left $eco_padding -right $eco_padding
    }
    puts "padding: [llength $cells] cells at the eco sites get $eco_padding sites on each side"
}
