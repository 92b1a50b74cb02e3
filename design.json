{
  "top": "sad_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/lag_unit.sv",
    "rtl/lane/lane_compare.sv",
    "rtl/lane/sad_lane.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/cdc_handshake.sv",
    "rtl/top/fit_arbiter.sv",
    "rtl/top/fit_divider.sv",
    "rtl/top/fit_unit.sv",
    "rtl/top/iq_stage.sv",
    "rtl/top/merger.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/rf_ingress.sv",
    "rtl/top/status_mirror.sv",
    "rtl/top/sad_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ahb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sad_tb",
    "files": [
      "tb/sad_ref_pkg.sv",
      "tb/sad_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=lengths",
      "+test=flat",
      "+test=shift",
      "+test=limit",
      "+test=ctrl_midline",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sad_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "sad_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sad_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
