-DFUNCTIONAL
rtl/bpr_pkg.sv
rtl/bpr_sram_256x64.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/bpr_acc_col.sv
rtl/bpr_acc_feed.sv
rtl/bpr_moments.sv
rtl/bpr_record.sv
tests/unit/acc_moments_tb.sv
