# layout picture of a level, drawn from its placed or routed DEF
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$level eq "bpr_top_lp"} {
  read_lef build/bpr_acc_col_lp/bpr_acc_col_lp.lef
}
read_def $build_dir/$::env(PICTURE_DEF)
save_image -width 1600 $::env(IMAGE)
