source flow/lp/settings.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
source_stage_sdc
source flow/stage_modes.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
add_shift_mode
source flow/report_clocks.tcl
source flow/report_stage.tcl
set block [ord::get_db_block]

# timing of the routed database as it stands
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $build_dir/timing_eco_before.rpt

# every cell's master and place, so that the nets of changed cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# the wires of every net on a new, resized or moved cell are routed again
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed_nets] nets on changed cells, $destroyed wires taken up"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -check_only -output_drc $build_dir/eco_drc_final.rpt
set antenna_count [check_antennas -report_file $build_dir/antenna_eco.rpt]
puts "eco: $antenna_count antenna violations"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -for_timing
report_stage_timing $build_dir/timing_eco.rpt
report_clock_tree_figures $build_dir/clocks_eco.rpt
