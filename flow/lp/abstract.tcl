source flow/lp/settings.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
source flow/views.tcl

if {$::env(VIEW) eq "lef"} {
  write_block_lef $column_dir/$column_cell.lef
  puts "views: $column_dir/$column_cell.lef"
} else {
  # the timing model of one corner, with the scan paths kept for shift at the top
  source flow/handoff_model.tcl
  set sdc_copy [view_sdc_copy $::env(SDC_FILE) $build_dir/view_sdc_$corner]
  read_sdc $sdc_copy
  source $platform/setRC.tcl
  source flow/stage_modes.tcl
  set_propagated_clock [all_clocks]

  # Sign-off's parasitics at this corner. The flow's extraction takes setRC.tcl's via resistances, a tenth of the
  # kit's, and gave release 1.1's column trees that were too early.
  set spef $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $corner].spef
  read_spef $spef

  set model $column_dir/${column_cell}_$corner.lib
  write_timing_model -library_name ${column_cell}_$corner $model
  set check_margin 0.010
  # the grade column's early clock-to-output read up to 10 ps better than sign-off with 5 ps here (run r27)
  set delay_margin 0.015
  set derates [sdc_derates [file dirname $sdc_copy]]
  set counts [write_model_margins $model [dict get $derates early] [dict get $derates late] $check_margin $delay_margin]
  puts "views: $model on $spef, [dict get $counts clocked] delay arcs derated, [dict get $counts checks] checks\
    [expr {$check_margin * 1000}] ps wider"
}
