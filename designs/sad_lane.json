{
  "top": "sad_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/lag_unit.sv",
    "rtl/lane/lane_compare.sv",
    "rtl/lane/sad_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "sad_tb",
    "files": [
      "rtl/common/sram_256x32.sv",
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
      "rtl/top/sad_top.sv",
      "tb/sad_ref_pkg.sv",
      "tb/sad_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=lengths", "+test=flat", "+test=shift", "+test=limit", "+test=ctrl_midline", "+test=backpressure", "+test=regs", "+test=resets", "+test=reset_min +seed=3", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/sad_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/sad_lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
