# Resets are asserted asynchronously and released through synchronizers, so their ports
# get a bound of one core period in place of a clocked budget, and no removal check.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {core_rst_n port_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# The register handshake crosses through two-flop synchronizers and the address, data and
# read data it qualifies are held for two cycles of the slower side. Each crossing is bounded
# by one core period, which keeps the held data ahead of its qualifier, and has no hold check.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
