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

# The chains shift only in the shift mode, where their ports have budgets. Here the ports are
# idle and each is bounded by one core period, so that it stays timed without a budget.
set_max_delay 8.333 -from [get_ports {scan_in[*]}]
set_max_delay 8.333 -to [get_ports {scan_out[*]}]
