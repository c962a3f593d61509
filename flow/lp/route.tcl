source flow/lp/settings.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source_stage_sdc
source flow/stage_modes.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
add_shift_mode
source flow/report_clocks.tcl
source flow/report_stage.tcl

# column edge diodes
if {$is_top} {
  source flow/s150/column_antennas.tcl
}

# global route
# The router's capacity is left as drawn: the scan chains turn between their bands through the 10 um strip west of
# the tap pair, and any cut in capacity there shows as overflow on edges that still have free tracks.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build_dir/timing_grt.rpt

# antennas on the global routes, then repair of what the routes changed
# Sign-off extracts the slow corner with 12% more capacitance than these estimates, so limits keep 15% in hand
# and setup keeps 0.1 ns.
repair_antennas sg13g2_antennanp -ratio_margin 30
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin [dict get {bpr_acc_col_lp 0.2 bpr_top_lp 0.1} $level]
detailed_placement
check_placement -verbose

# fill before the detailed route, so that the router sees it; plain fill only, decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $build_dir/antenna.rpt]
puts "route: $antenna_count antenna violations"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted timing at both corners
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $build_dir/timing_route.rpt
report_clock_tree_figures $build_dir/clocks_route.rpt
