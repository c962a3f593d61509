{
  "top": "bpr_top",
  "files": [
    "build/fix/src/rtl/bpr_pkg.sv",
    "build/fix/src/rtl/bpr_sram_256x64.sv",
    "build/fix/src/rtl/bpr_clock_gate.sv",
    "build/fix/src/rtl/bpr_clock_gate_test.sv",
    "build/fix/src/rtl/bpr_clock_mux.sv",
    "build/fix/src/rtl/bpr_sync2.sv",
    "build/fix/src/rtl/bpr_reset_sync.sv",
    "build/fix/src/rtl/bpr_bank_reset.sv",
    "build/fix/src/rtl/bpr_occ.sv",
    "build/fix/src/rtl/bpr_slot_counter.sv",
    "build/fix/src/rtl/bpr_window_seq.sv",
    "build/fix/src/rtl/bpr_front.sv",
    "build/fix/src/rtl/bpr_tap_ctrl.sv",
    "build/fix/src/rtl/bpr_fir.sv",
    "build/fix/src/rtl/bpr_lms.sv",
    "build/fix/src/rtl/bpr_acc_col_lp.sv",
    "build/fix/src/rtl/bpr_tag_ring.sv",
    "build/fix/src/rtl/bpr_acc_feed.sv",
    "build/fix/src/rtl/bpr_moments.sv",
    "build/fix/src/rtl/bpr_record.sv",
    "build/fix/src/rtl/bpr_async_fifo.sv",
    "build/fix/src/rtl/bpr_axis_out.sv",
    "build/fix/src/rtl/bpr_reg_port.sv",
    "build/fix/src/rtl/bpr_ctrl_cdc.sv",
    "build/fix/src/rtl/bpr_tapcmd_cdc.sv",
    "build/fix/src/rtl/bpr_event_cdc.sv",
    "build/fix/src/rtl/bpr_count_cdc.sv",
    "build/fix/src/rtl/bpr_cclk_side.sv",
    "build/fix/src/rtl/bpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "build/fix/src/tb/bpr_model_pkg.sv",
      "build/fix/src/tb/bpr_bank_pkg.sv",
      "build/fix/src/tb/bpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=addr_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/tb/bpr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bpr_acc_col_lp"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/bpr_top_lp/func.sdc"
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
