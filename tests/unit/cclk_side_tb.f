rtl/bpr_pkg.sv
rtl/bpr_sync2.sv
rtl/bpr_async_fifo.sv
rtl/bpr_axis_out.sv
rtl/bpr_event_cdc.sv
rtl/bpr_count_cdc.sv
rtl/bpr_ctrl_cdc.sv
rtl/bpr_tapcmd_cdc.sv
rtl/bpr_reg_port.sv
rtl/bpr_cclk_side.sv
tests/unit/cclk_side_tb.sv
