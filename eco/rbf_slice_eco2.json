{
  "top": "rbf_slice",
  "files": [
    "build/eco2/tree/rtl/rbf_sync.sv",
    "build/eco2/tree/rtl/rbf_reset_sync.sv",
    "build/eco2/tree/rtl/rbf_clock_gate.sv",
    "build/eco2/tree/rtl/rbf_sram.sv",
    "build/eco2/tree/rtl/rbf_booth.sv",
    "build/eco2/tree/rtl/rbf_focus.sv",
    "build/eco2/tree/rtl/rbf_window.sv",
    "build/eco2/tree/rtl/rbf_fir.sv",
    "build/eco2/tree/rtl/rbf_apod.sv",
    "build/eco2/tree/rtl/rbf_trunc.sv",
    "build/eco2/tree/rtl/rbf_chan_regs.sv",
    "build/eco2/tree/rtl/rbf_channel.sv",
    "build/eco2/tree/rtl/rbf_tree.sv",
    "build/eco2/tree/rtl/rbf_psum.sv",
    "build/eco2/tree/rtl/rbf_line.sv",
    "build/eco2/tree/rtl/rbf_regport.sv",
    "build/eco2/tree/rtl/rbf_regfile.sv",
    "build/eco2/tree/rtl/rbf_slice.sv"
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
      "build/eco2/tree/tb/rbf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tree/tests/cases"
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
      "+test=random +seed=1",
      "+test=overflow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/tree/model/rbf_model.py",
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
