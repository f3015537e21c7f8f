include = "signoff/rbf_slice.limits.toml"
design = "eco/rbf_slice_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/rbf_slice.v"
odb = "build/eco2/final/rbf_slice.odb"
gds = "build/eco2/final/rbf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and stitched into eight chains after synthesis"

# clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_reg", "u_regport.acknowledge_reg"]
reason = "the four-phase request and acknowledge levels cross in two-flop synchronizers, one each way"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write_reg", "u_regport.held_address[*]_reg", "u_regport.held_data[*]_reg"]
reason = "write, address and data are captured on port_clk with the request and held until the acknowledge returns, so the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_read[*]_reg"]
reason = "read data are held in the core from the acknowledge until the request falls, and reg_rdata takes them after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_reg", "u_core_reset.second_reg"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_reset.first_reg", "u_port_reset.second_reg"]
reason = "outside pin, asserted asynchronously and released through the port reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_reg"]
reason = "the core's reset reaches the port front end only through a synchronizer on port_clk, so reg_ack and reg_rdata change on port_clk edges"

# the base database that the same build routed, with only the revision's cells changed
[frozen]
start = "build/flow/final/rbf_slice.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["overflow[0]_reg", "overflow[1]_reg"]
reason = "pins, outline, clock tree and the TopMetal1 straps of the grid are frozen, and the SRAMs and lower grid are compared by scripts/frozen_compare.tcl; the two overflow flags are new sinks on the clock leaves of the add registers, which were kept to six sinks for them"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300
