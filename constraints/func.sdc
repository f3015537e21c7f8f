# core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]

# register port clock, asynchronous to the core
create_clock -name port_clk -period 50.0 [get_ports port_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the scan enable and the reset bypass are held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan ports are idle here, so they keep only a cycle of their chain's clock
set_input_delay {*}$core_outside 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay {*}$port_outside 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$port_outside 0.0 [get_ports {scan_out[7]}]
