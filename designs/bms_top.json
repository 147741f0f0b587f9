{
  "top": "bms_top",
  "files": [
    "rtl/bms_pkg.sv",
    "rtl/bms_clock_gate.sv",
    "rtl/bms_lane.sv",
    "rtl/bms_lane_regs.sv",
    "rtl/bms_lane_ctrl.sv",
    "rtl/bms_seed_unit.sv",
    "rtl/bms_gold_x1.sv",
    "rtl/bms_correlator.sv",
    "rtl/bms_lane_out.sv",
    "rtl/bms_clock_div.sv",
    "rtl/bms_clock_mux.sv",
    "rtl/bms_reset_sync.sv",
    "rtl/bms_clock_reset.sv",
    "rtl/bms_sram_256x64.sv",
    "rtl/bms_sram_256x128.sv",
    "rtl/bms_re_capture.sv",
    "rtl/bms_router.sv",
    "rtl/bms_capture_mem.sv",
    "rtl/bms_hyp_accum.sv",
    "rtl/bms_peak_detect.sv",
    "rtl/bms_est_store.sv",
    "rtl/bms_divider.sv",
    "rtl/bms_cordic.sv",
    "rtl/bms_meas_engine.sv",
    "rtl/bms_report.sv",
    "rtl/bms_cfg_stage.sv",
    "rtl/bms_regs.sv",
    "rtl/bms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "scan_clk",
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
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bms_top_tb",
    "files": [
      "tb/bms_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=estimates",
      "+test=saturation",
      "+test=capture_errors",
      "+test=commands",
      "+test=backpressure",
      "+test=config_latch",
      "+test=div_sync"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bms_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "bms_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bms_top.cfg.tcl",
    "sdc": [
      "constraints/bms_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
