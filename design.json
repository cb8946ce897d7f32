{
  "top": "hamal_cht",
  "files": [
    "rtl/hamal_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/axis_egress.sv",
    "rtl/axis_ingress.sv",
    "rtl/bist_mux.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_array.sv",
    "rtl/corr_lane.sv",
    "rtl/hamal_cht.sv",
    "rtl/nr_divider.sv",
    "rtl/ring_ctrl.sv",
    "rtl/rls_engine.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_select.sv",
    "rtl/traj_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "pclk",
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
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hamal_cht_tb",
    "files": [
      "tb/hamal_cht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pn420 +header_cycles=50",
      "+test=mixed",
      "+test=overrun",
      "+test=config",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=bist",
      "+test=arith",
      "+test=dense",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hamal_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
