source [file join [file dirname [info script]] open.tcl]
open_stage pins

# supplies, the srams' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and top straps across the die, which carry the block pins
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# straps over the sram row join the srams' upright Metal4 supply pins to the top straps
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
