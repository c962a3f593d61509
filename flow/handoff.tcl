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

# sign-off's parasitics: one extraction on the kit's cuts, capacitance scaled to max RC at slow and min RC at fast
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
extract_signoff_parasitics $platform $capacitance_scale $build_dir/handoff_$corner.spef
puts "handoff: $level $corner, capacitance x $capacitance_scale"

set model $handoff_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model
set derates [sdc_derates [file dirname $sdc_copy]]
set derated [derate_clocked_arcs $model [dict get $derates early] [dict get $derates late]]
puts "handoff: $level $corner, $derated clocked arcs derated by [dict get $derates early] early and [dict get $derates late] late"
if {$corner ne "typ"} {
  file copy -force $build_dir/handoff_$corner.spef $handoff_dir/${level}_$corner.spef
}
if {$corner eq "slow"} {
  write_block_lef $handoff_dir/$level.lef
}
