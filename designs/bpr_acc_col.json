{
  "top": "bpr_acc_col",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_sram_256x64.sv",
    "rtl/bpr_acc_col.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpr_tb",
    "files": [
      "rtl/bpr_clock_gate.sv",
      "rtl/bpr_clock_mux.sv",
      "rtl/bpr_sync2.sv",
      "rtl/bpr_reset_sync.sv",
      "rtl/bpr_occ.sv",
      "rtl/bpr_slot_counter.sv",
      "rtl/bpr_window_seq.sv",
      "rtl/bpr_front.sv",
      "rtl/bpr_tap_ctrl.sv",
      "rtl/bpr_fir.sv",
      "rtl/bpr_lms.sv",
      "rtl/bpr_acc_feed.sv",
      "rtl/bpr_moments.sv",
      "rtl/bpr_record.sv",
      "rtl/bpr_async_fifo.sv",
      "rtl/bpr_axis_out.sv",
      "rtl/bpr_reg_port.sv",
      "rtl/bpr_ctrl_cdc.sv",
      "rtl/bpr_tapcmd_cdc.sv",
      "rtl/bpr_event_cdc.sv",
      "rtl/bpr_count_cdc.sv",
      "rtl/bpr_cclk_side.sv",
      "rtl/bpr_top.sv",
      "tb/bpr_model_pkg.sv",
      "tb/bpr_bank_pkg.sv",
      "tb/bpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_acc_col0",
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=taps",
      "+test=markers",
      "+test=sclk_stop",
      "+test=fields",
      "+test=status",
      "+test=fifo",
      "+test=resets",
      "+test=test_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bpr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/bpr_acc_col/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
