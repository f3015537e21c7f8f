{
  "top": "rbf_slice",
  "files": [
    "rtl/rbf_sync.sv",
    "rtl/rbf_reset_sync.sv",
    "rtl/rbf_clock_gate.sv",
    "rtl/rbf_sram.sv",
    "rtl/rbf_booth.sv",
    "rtl/rbf_focus.sv",
    "rtl/rbf_window.sv",
    "rtl/rbf_fir.sv",
    "rtl/rbf_apod.sv",
    "rtl/rbf_trunc.sv",
    "rtl/rbf_chan_regs.sv",
    "rtl/rbf_channel.sv",
    "rtl/rbf_tree.sv",
    "rtl/rbf_psum.sv",
    "rtl/rbf_line.sv",
    "rtl/rbf_regport.sv",
    "rtl/rbf_regfile.sv",
    "rtl/rbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "port_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbf_slice_tb",
    "files": [
      "tb/rbf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=priming",
      "+test=spacing",
      "+test=commit",
      "+test=handshake_reset +seed=1",
      "+test=chain",
      "+test=limits",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
