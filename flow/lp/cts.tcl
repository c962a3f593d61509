source flow/lp/settings.tcl
read_db $build_dir/place_dp.odb
source_stage_sdc
source flow/stage_modes.tcl
set_dont_use $repair_dont_use

source flow/fanout_trees.tcl

# repair keeps the port buffers, which sign-off asks of every port that switches, the controllers' instantiated
# clock gates and muxes at the cells that the architecture names, and the release's clock gates as they are, one
# gate for each group of registers
set_opt_config -keep_port_buffers 1
foreach cell [get_cells -quiet {*u_occ_*.u_gate.u_cell *u_occ_*.u_mux.u_cell}] {
  set_dont_touch $cell
}
foreach cell [get_cells -quiet -filter "ref_name == $clock_gate_master" *] {
  set_dont_touch $cell
}
foreach cell [get_cells -quiet clock_gate_buffer_*] {
  set_dont_touch $cell
}
source flow/port_buffers.tcl

# trees
# IHP's fanout limit of 8 holds on clock nets too, so every cluster and every buffer of the tree drives 8 pins at most.
set tree_skew [dict get {bpr_acc_col_lp 0.10 bpr_top_lp 0.25} $level]
# A clock gate of six registers or fewer drives them itself: marked as a leaf, it takes no tree behind it, and the
# tree reaches it earlier by its own delay.
# A gate whose loads include a macro's clock pin is never a leaf: the banks' gate drives the tap banks and the four
# columns, which lie across the die and take a tree.
proc drives_macro {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set leaf_gates {}
foreach cell [get_cells -quiet -filter "ref_name == $clock_gate_master" *] {
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
  if {[llength [get_pins -quiet -of_objects $out -filter "direction == input"]] <= 6 && ![drives_macro [get_full_name $out]]} {
    lappend leaf_gates [get_full_name $cell]
  }
}
# so is the one buffer that a gate drives, where it drives eight registers or fewer
foreach cell [get_cells -quiet clock_gate_buffer_*] {
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {[llength [get_pins -quiet -of_objects $out -filter "direction == input"]] <= 8 && ![drives_macro [get_full_name $out]]} {
    lappend leaf_gates [get_full_name $cell]
  }
}
if {[llength $leaf_gates]} {
  set_cts_config -leaf_gates $leaf_gates
}
puts "clock: [llength $leaf_gates] clock gates and gate buffers are leaves of the tree"
# The column's tree drives gates and a few free registers along its channel, where the eighth-size buffers the tree
# builder chose took 0.320 mW of the column's 5.495 mW; quarter and half sizes take 0.234 mW.
set tree_buffers [dict get {bpr_acc_col_lp {sg13g2_buf_2 sg13g2_buf_4} bpr_top_lp {}} $level]
# the tree builder copies gates and buffers in the clock network unless told not to, and a gate drives one buffer
clock_tree_synthesis -sink_clustering_size 8 -max_skew $tree_skew -no_gate_clones {*}[expr {[llength $tree_buffers] ? [list -buf_list $tree_buffers] : {}}]
if {$is_top} {
  source flow/test_clock_branch.tcl
  source flow/lp/clock_adjust.tcl
}

# port budgets follow the tree, so the constraints are read again with the tree's latencies
set ::clock_tree_built 1
source_stage_sdc
source flow/stage_modes.tcl
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
source flow/report_clocks.tcl
report_clock_tree_figures $build_dir/clocks_cts_built.rpt

# repair
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner, since the extracted wires and the other corner's
# RC move it later; the same margin serves every end.
repair_design
repair_timing -setup -setup_margin 0.1
# The column's hold into its SRAMs came out at +0.061 ns at fast in release 1.1 after 0.1 ns here, so the column
# keeps 0.2 ns in hand, as the grade S150's did (+0.164 ns at fast in sign-off).
set hold_margin [dict get {bpr_acc_col_lp 0.2 bpr_top_lp 0.1} $level]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree_figures $build_dir/clocks_cts.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

source flow/report_stage.tcl
report_stage_timing $build_dir/timing_cts.rpt
