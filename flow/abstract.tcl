source flow/settings.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1

source flow/views.tcl
set sdc_copy [view_sdc_copy $::env(SDC_FILE) $build_dir/view_sdc_$corner]
read_sdc $sdc_copy
source $platform/setRC.tcl
# the view keeps the scan paths, which the top times in shift
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name bpr_acc_col_$corner $column_dir/bpr_acc_col_$corner.lib
if {$corner eq "slow"} {
  write_block_lef $column_dir/bpr_acc_col.lef
}
