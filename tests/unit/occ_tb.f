-nospecify
rtl/bpr_sync2.sv
rtl/bpr_clock_gate.sv
rtl/bpr_clock_mux.sv
rtl/bpr_occ.sv
rtl/bpr_reset_sync.sv
tests/unit/occ_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
