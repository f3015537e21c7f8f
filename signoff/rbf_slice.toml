include = "signoff/rbf_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rbf_slice.v"
odb = "build/flow/final/rbf_slice.odb"
gds = "build/flow/final/rbf_slice.gds"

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
