{
  "top": "pcc_top",
  "files": [
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_axis_in.sv",
    "rtl/pcc_bist_collar.sv",
    "rtl/pcc_sram.sv",
    "rtl/pcc_bist_ctrl.sv",
    "rtl/pcc_frame_ctrl.sv",
    "rtl/pcc_sincos.sv",
    "rtl/pcc_rotator.sv",
    "rtl/pcc_interp.sv",
    "rtl/pcc_operand_hub.sv",
    "rtl/pcc_lane.sv",
    "rtl/pcc_recip.sv",
    "rtl/pcc_solver.sv",
    "rtl/pcc_sequencer.sv",
    "rtl/pcc_residual.sv",
    "rtl/pcc_apb_bridge.sv",
    "rtl/pcc_regs.sv",
    "rtl/pcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk +pclk_ns=23 +pclk_phase_ns=7.9",
      "+test=reset_apb +pclk_ns=21 +pclk_phase_ns=3.3",
      "+test=backpressure +pclk_ns=40 +pclk_phase_ns=0",
      "+test=bist",
      "+test=params +pclk_ns=21 +pclk_phase_ns=7.9",
      "+test=soft +pclk_ns=40 +pclk_phase_ns=0",
      "+test=edges +pclk_ns=40 +pclk_phase_ns=0",
      "+test=floor +pclk_ns=40 +pclk_phase_ns=0",
      "+test=framing +pclk_ns=40 +pclk_phase_ns=0",
      "+test=solver +pclk_ns=40 +pclk_phase_ns=0",
      "+test=counters +pclk_ns=23 +pclk_phase_ns=3.3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
