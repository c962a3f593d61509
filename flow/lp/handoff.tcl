source flow/lp/settings.tcl
source flow/views.tcl
source flow/handoff_model.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set views_dir $::env(HANDOFF_DIR)
file mkdir $views_dir

# the timing model of this corner in the functional mode, with the scan paths kept for shift at the level above
set_mode func
set sdc_copy [view_sdc_copy $::env(SDC_FILE) $views_dir/sdc_$corner]
read_sdc $sdc_copy
source $platform/setRC.tcl
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]

# sign-off's own parasitics of this layout at the corner (max RC at slow, min RC at fast)
set spef $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $corner].spef
read_spef $spef
puts "handoff: $level $corner, parasitics of $spef"

# The views carry the module's name, as sign-off reads the layout. The hand-off's rename step gives the copies
# the level's cell name.
set model $views_dir/${module}_$corner.lib
write_timing_model -library_name ${module}_$corner $model
# The top takes the grade's margins (runs r27 and r30). With them the column's setup read up to 14 ps and its early
# clock-to-output up to 8 ps better than sign-off at slow, at registers behind clock gates and at a gate's enable.
set check_margin [expr {$is_top ? 0.020 : 0.025}]
set delay_margin [expr {$is_top ? 0.015 : 0.025}]
set derates [sdc_derates [file dirname $sdc_copy]]
set counts [write_model_margins $model [dict get $derates early] [dict get $derates late] $check_margin $delay_margin]
puts "handoff: $level $corner, [dict get $counts clocked] delay arcs derated by [dict get $derates early] early and\
  [dict get $derates late] late and [expr {$delay_margin * 1000}] ps wider, [dict get $counts checks] checks\
  [expr {$check_margin * 1000}] ps wider"
if {$corner eq "slow"} {
  write_block_lef $views_dir/$module.lef
}
