source flow/settings.tcl
source flow/views.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set sdc_dir [file dirname $::env(SDC_FILE)]

# the timing model of this corner in the functional mode, with the scan paths kept for shift at the level above
set_mode func
read_sdc [view_sdc_copy $::env(SDC_FILE) $build_dir/handoff_sdc_$corner]
source $platform/setRC.tcl
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]

# each mode's constraints as the routed design resolves them, with the port budgets against the tree's mean arrival
foreach mode {shift capture} {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing

set_mode func
write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_block_lef $handoff_dir/$level.lef
  write_spef $handoff_dir/$level.spef

  # the functional constraints again with their port drivers, as the block is handed off
  read_sdc $sdc_dir/func.sdc
  foreach mode {func shift capture} {
    set_mode $mode
    write_sdc $handoff_dir/${level}_$mode.sdc
  }
}
