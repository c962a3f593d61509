{
  "top": "bpr_acc_col_s150",
  "files": [
    "build/s150/src/rtl/bpr_pkg.sv",
    "build/s150/src/rtl/bpr_sram_256x64.sv",
    "build/s150/src/rtl/bpr_acc_col_s150.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/s150/src/rtl/bpr_clock_gate.sv",
      "build/s150/src/rtl/bpr_clock_mux.sv",
      "build/s150/src/rtl/bpr_sync2.sv",
      "build/s150/src/rtl/bpr_reset_sync.sv",
      "build/s150/src/rtl/bpr_occ.sv",
      "build/s150/src/rtl/bpr_slot_counter.sv",
      "build/s150/src/rtl/bpr_window_seq.sv",
      "build/s150/src/rtl/bpr_front.sv",
      "build/s150/src/rtl/bpr_tap_ctrl.sv",
      "build/s150/src/rtl/bpr_fir.sv",
      "build/s150/src/rtl/bpr_lms.sv",
      "build/s150/src/rtl/bpr_acc_feed.sv",
      "build/s150/src/rtl/bpr_moments.sv",
      "build/s150/src/rtl/bpr_record.sv",
      "build/s150/src/rtl/bpr_async_fifo.sv",
      "build/s150/src/rtl/bpr_axis_out.sv",
      "build/s150/src/rtl/bpr_reg_port.sv",
      "build/s150/src/rtl/bpr_ctrl_cdc.sv",
      "build/s150/src/rtl/bpr_tapcmd_cdc.sv",
      "build/s150/src/rtl/bpr_event_cdc.sv",
      "build/s150/src/rtl/bpr_count_cdc.sv",
      "build/s150/src/rtl/bpr_cclk_side.sv",
      "build/s150/src/rtl/bpr_top.sv",
      "build/s150/src/tb/bpr_model_pkg.sv",
      "build/s150/src/tb/bpr_bank_pkg.sv",
      "build/s150/src/tb/bpr_tb.sv"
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
      "+test=test_modes",
      "+test=drops_clear",
      "+test=drops_clear +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/s150/src/tb/bpr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/bpr_acc_col_s150/func.sdc"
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
