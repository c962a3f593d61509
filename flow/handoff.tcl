source flow/settings.tcl
source flow/views.tcl
source flow/handoff_model.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# the timing model of this corner in the functional mode, with the scan paths kept for shift at the level above
set_mode func
set sdc_copy [view_sdc_copy $::env(SDC_FILE) $build_dir/handoff_sdc_$corner]
read_sdc $sdc_copy
source $platform/setRC.tcl
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]

# Sign-off's own parasitics of this layout at the corner (max RC at slow, min RC at fast). The flow's extraction
# takes setRC.tcl's via resistances, a tenth of the kit's, and its own engine: its trees were up to 0.126 ns early.
set spef $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $corner].spef
read_spef $spef
puts "handoff: $level $corner, parasitics of $spef"

set model $handoff_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model
# margins for the model's timer, which reads the trees up to 10 ps off sign-off's (integration notes, Timing model check)
set check_margin 0.010
set delay_margin 0.005
set derates [sdc_derates [file dirname $sdc_copy]]
set counts [write_model_margins $model [dict get $derates early] [dict get $derates late] $check_margin $delay_margin]
puts "handoff: $level $corner, [dict get $counts clocked] delay arcs derated by [dict get $derates early] early and\
  [dict get $derates late] late and [expr {$delay_margin * 1000}] ps wider, [dict get $counts checks] checks\
  [expr {$check_margin * 1000}] ps wider"
if {$corner ne "typ"} {
  file copy -force $spef $handoff_dir/${level}_$corner.spef
}
if {$corner eq "slow"} {
  write_block_lef $handoff_dir/$level.lef
}
