source flow/lp/settings.tcl
read_db $build_dir/pdn.odb
source_stage_sdc

if {!$is_top} {
  source flow/lp/column_regions.tcl
}

# the column's rows lie in its channel alone, so its cells sit denser
set density [dict get {bpr_acc_col_lp 0.7 bpr_top_lp 0.62} $level]
# the placer weights nets by timing but leaves the netlist alone; repair of slew, load and fanout runs once the
# cells are spread, because repairs inside the placer added a third to the top's area for little slack
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

# the stitch adds scan nets and the scan_out gates
source flow/lp/scan_stitch.tcl
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
source flow/lp/gate_groups.tcl

write_db $build_dir/place_gp.odb
write_def $build_dir/place_gp.def

# legal rows, so that the keep-outs and the picture show the cells where they will stay
detailed_placement
check_placement -verbose
write_db $build_dir/place_dp.odb
write_def $build_dir/place_dp.def
write_verilog $build_dir/place.v

estimate_parasitics -placement
source flow/report_timing.tcl
