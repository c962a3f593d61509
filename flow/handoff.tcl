source flow/settings.tcl
source flow/views.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# the timing model of this corner in the functional mode, with the scan paths kept for shift at the level above
set_mode func
read_sdc [view_sdc_copy $::env(SDC_FILE) $build_dir/handoff_sdc_$corner]
source $platform/setRC.tcl
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]

# sign-off's parasitics: one extraction by the platform's rules, capacitance scaled to max RC at slow and min RC at fast
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build_dir/handoff_extracted_$corner.spef
set extracted [open $build_dir/handoff_extracted_$corner.spef]
set scaled [open $build_dir/handoff_$corner.spef w]
set unit_found 0
while {!$unit_found && [gets $extracted line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    set unit_found 1
  }
  puts $scaled $line
}
if {!$unit_found} {
  error "handoff: no *C_UNIT line in the extracted SPEF"
}
fcopy $extracted $scaled
close $extracted
close $scaled
file delete $build_dir/handoff_extracted_$corner.spef
read_spef $build_dir/handoff_$corner.spef
puts "handoff: $level $corner, capacitance x $capacitance_scale"

write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
if {$corner ne "typ"} {
  file copy -force $build_dir/handoff_$corner.spef $handoff_dir/${level}_$corner.spef
}
if {$corner eq "slow"} {
  write_block_lef $handoff_dir/$level.lef
}
