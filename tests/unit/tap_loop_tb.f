-DFUNCTIONAL
rtl/bpr_pkg.sv
rtl/bpr_sram_256x64.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/bpr_tap_ctrl.sv
rtl/bpr_fir.sv
rtl/bpr_lms.sv
tests/unit/tap_loop_tb.sv
