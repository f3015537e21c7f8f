# scan clock, driven into both clock ports by the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name port_clk -period 40.0 [get_ports port_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift holds the scan enable and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan chains, chains 0 to 6 on the core clock and chain 7 on the port clock
set_input_delay {*}$core_outside -max 18.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay {*}$port_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$port_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports are idle while the chains shift, because every flop then takes its scan
# input. Each is bounded by one scan period so that it stays timed without a budget.
set_max_delay 40.0 -from [get_ports {adc_valid adc_start adc_data[*] psum_in_valid psum_in[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 40.0 -to [get_ports {psum_out_valid psum_out[*] reg_ack reg_rdata[*]}]
