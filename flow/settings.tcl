# kit
set design rbf_slice
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list \
    $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# the clock gates are instantiated by hand, and the probe and hold cells serve no logic
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set thread_count 8

# synthesis
set channels 6
set abc_driver sg13g2_buf_4
set abc_load_ff 6
# ABC maps to a delay target without wires, which take about half as much again once placed
set abc_delay_ps 4000

# scan replacement
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains 8
set port_chain 7

# floorplan
set utilization 0.46
set aspect_ratio 5.0
set core_rows 187
set core_margin 7.56
set site CoreSite
set sram_orientation MX
set centre_gap_min 80.0
set side_gap_min 15.0
set sram_halo 2.0
set sram_channel_pattern {([0-9]+)}

# pins
set pin_pitch 1.68
set south_pin_layers {Metal2 Metal4}
set north_pin_layer Metal2
set side_pin_layer Metal3

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_pitch 75.6
set sram_strap_layer Metal5
set sram_strap_width 2.4
set sram_strap_pitch 20.0

# routing layers
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set clock_bottom_layer Metal3

# placement
set place_density 0.45
set eco_padding 4
set tie_share_pins 7
set tie_share_reach 50
set port_buffer sg13g2_buf_2
set slew_margin 20
set cap_margin 20
set max_wire_length 400
set setup_margin 0.2
set eco_patterns {*.u_channel.product* *.u_channel.term* u_psum.add_* u_regfile.status*}
set eco_endpoints {*u_psum.add_sum* *u_trunc.newer* u_regport.core_read* u_regfile.status*}
set band_rows 16
set band_groups {
    0.0 0 {u_psum.input_*}
    0.375 0 {u_psum.relay_*}
    0.5 0 {u_psum.add_* u_psum.count* u_psum.newest* u_psum.oldest* own0* own1*}
    1.0 0 {psum_out*}
}
# the first tree level in the rows above, each adder between its two channels
for {set pair 0} {$pair < $channels / 2} {incr pair} {
    lappend band_groups [expr {(2 * $pair + 1.0) / $channels}] 1 [list "u_tree*.first\[$pair\]*"]
}

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
# The builder puts the root buffer on every level above the leaves, 969 16x buffers in all
# on the clock-gated base, so the root is an 8x buffer like the levels.
set clock_root_buffer sg13g2_buf_8
set clock_fanout_limit 8
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
# a gate's own registers farther than this get a buffer at the gate
set gate_reach 250
set eco_leaf_limit 6
set eco_leaf_reach 150
set sram_clock_lead 0.7
# A tap up to 2 mm away gave the SRAM 0.26 ns more lead on the routed block than estimated.
set sram_tap_reach 500
set sram_clock_buffer sg13g2_buf_8
set hold_margin 0.1
set balance_buffer sg13g2_buf_2
# the extraction spreads the registers about 0.1 ns wider than the estimate
set balance_window 0.17
set balance_slack 0.05
set balance_rounds 4
set balance_chain 4

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# repair after global route only below these slacks
set route_setup_margin 0.05
set route_hold_margin 0.02
# diodes at global route leave 30% of the ratio for detailed routing to lengthen the nets
set antenna_margin 30
set antenna_rounds 3
