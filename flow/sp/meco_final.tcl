# Release 1.4.1: the routed change's antennas, DRC and wiring counts of the whole layout, the final files, and timing and
# clock figures on the extracted layout. Fill is the base's: no cell is placed here.
#   ECO_DIR  eco_routed.odb in, final.* and the reports out
source flow/lp/settings.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco_routed.odb
set ::clock_tree_built 1
source_stage_sdc
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]
add_shift_mode
source flow/report_clocks.tcl
source flow/report_stage.tcl

set antenna_count [check_antennas -report_file $eco_dir/antenna_eco.rpt]
puts "meco final: $antenna_count antenna violations"

# the database was read from a DEF, which keeps no connection rules, so the grid stage's rules are given again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $eco_dir/drc_eco.rpt
set drc_count 0
set drc_file [open $eco_dir/drc_eco.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $drc_file
puts "meco final: $drc_count DRC violations"
set wiring_faults [check_wiring]
puts "meco final: $wiring_faults wiring faults"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $eco_dir/timing_final.rpt
report_clock_tree_figures $eco_dir/clocks_final.rpt

set counts [open $eco_dir/final_counts.txt w]
puts $counts "antenna_violations $antenna_count"
puts $counts "drc_violations $drc_count"
puts $counts "wiring_faults $wiring_faults"
close $counts
