{
  "top": "colyton_ldc",
  "files": [
    "rtl/ldc_pkg.sv",
    "rtl/colyton_ldc.sv",
    "rtl/ldc_apb_bridge.sv",
    "rtl/ldc_axis_in.sv",
    "rtl/ldc_axis_out.sv",
    "rtl/ldc_cache_ctrl.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_coord.sv",
    "rtl/ldc_coord_plane.sv",
    "rtl/ldc_filter.sv",
    "rtl/ldc_gather.sv",
    "rtl/ldc_regs.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_sram_256x48.sv",
    "rtl/ldc_sram_256x64.sv",
    "rtl/ldc_sync.sv",
    "rtl/ldc_tap_select.sv",
    "rtl/ldc_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldc_tb",
    "files": [
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=identity",
      "+test=workload",
      "+test=frames",
      "+test=handshake +valid_gap_pct=30 +ready_low_pct=30 +seed=3",
      "+test=malformed",
      "+test=mapload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=crossing",
      "+test=counterexamples",
      "+test=frames +valid_gap_pct=10 +ready_low_pct=70 +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
