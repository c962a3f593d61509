source flow/lp/settings.tcl

read_verilog $::env(NETLIST)
link_design $module
source_stage_sdc

source flow/lp/floorplan_$level.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The column's rows east of its banks, and the rows that the banks' halo cuts at the tile's south and north edges,
# end in stubs east of the banks that no strap on the 76.8 um pitch reaches. In release 1.1 the grid generator
# repaired that strip as a channel with a strap pair off the pitch. The stubs are taken out, as in the grade S150's
# column, so that every strap of the column lies on the pitch.
if {!$is_top} {
  set block [ord::get_db_block]
  set banks_east 0
  foreach sram [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
      set banks_east [expr {max($banks_east, [[$sram getBBox] xMax])}]
    }
  }
  set strip_rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $banks_east} {
      odb::dbRow_destroy $row
      incr strip_rows
    }
  }
  puts "floorplan: $strip_rows row stubs east of the banks taken out"
}

# The SRAMs' n-well reaches their long edges. A row next to such an edge whose own n-well faces the SRAM leaves
# 1.57 um of p-well between the two, under the 1.8 um of rule NW.b1, so that stretch of the row is blocked.
# Rows in R0 have their n-well at the top, rows in MX at the bottom. The blocked stretch reaches 2.4 um past
# the SRAM's ends, since a cell just beyond a corner breaks the rule too.
set block [ord::get_db_block]
set blocked_rows 0
set well_margin [expr {round(2.4 * [$block getDbUnitsPerMicron])}]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set above [expr {[$row_box yMin] >= [$box yMax] && [$row_box yMin] - [$box yMax] < [$row_box dy]}]
    set below [expr {[$row_box yMax] <= [$box yMin] && [$box yMin] - [$row_box yMax] < [$row_box dy]}]
    if {($above && [$row getOrient] eq "MX") || ($below && [$row getOrient] eq "R0")} {
      set x_min [expr {max([$row_box xMin], [$box xMin] - $well_margin)}]
      set x_max [expr {min([$row_box xMax], [$box xMax] + $well_margin)}]
      odb::dbBlockage_create $block $x_min [$row_box yMin] $x_max [$row_box yMax]
      incr blocked_rows
    }
  }
}
puts "floorplan: $blocked_rows rows beside the SRAMs blocked for their n-well"

source flow/lp/scan_replace.tcl
source flow/lp/gate_scan_enable.tcl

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
