source flow/settings.tcl

read_verilog $::env(NETLIST)
link_design $level
source_stage_sdc

source flow/floorplan_$level.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_replace.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

# cell area after the scan swap, for the top's outline
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set area_file [open $build_dir/cell_area.txt w]
puts $area_file "cell_area_um2 [format %.1f $cell_area]"
puts $area_file "macro_area_um2 [format %.1f $macro_area]"
close $area_file
