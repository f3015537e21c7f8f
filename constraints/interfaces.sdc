# adc samples, north edge
set_input_delay {*}$core_outside -max 3.3 [get_ports {adc_valid adc_start adc_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_valid adc_start adc_data[*]}]

# partial sums, west and east edges
set_input_delay {*}$core_outside -max 3.0 [get_ports {psum_in_valid psum_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {psum_in_valid psum_in[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {psum_out_valid psum_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {psum_out_valid psum_out[*]}]

# register port, south edge
set_input_delay {*}$port_outside -max 27.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 27.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
