source flow/lp/settings.tcl
read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails joined to the TopMetal1 straps by via stacks at every crossing; the straps are the block's supply pins
set strap_width 2.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4: Metal5 straps cross them and meet the TopMetal1 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen stops the straps at a block's pins even where they are of the same net and shape; the columns'
# TopMetal1 pins lie on the top's pitch, so each strap is bridged over them and runs through as one shape
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::column_cell} {
    lappend columns [$inst getBBox]
  }
}
set bridges 0
foreach net_name {VDD VSS} {
  set segments [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend segments "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $swire [$box getTechLayer]]
      }
    }
  }
  dict for {span pieces} $segments {
    lassign $span x_min x_max
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      lassign [lindex $pieces [expr {$i - 1}]] below_min gap_min swire layer
      set gap_max [lindex $pieces $i 0]
      foreach column $columns {
        if {$x_min >= [$column xMin] && $x_max <= [$column xMax] && $gap_min <= [$column yMin] && $gap_max >= [$column yMax]} {
          odb::dbSBox_create $swire $layer $x_min $gap_min $x_max $gap_max STRIPE
          incr bridges
          break
        }
      }
    }
  }
}
puts "pdn: $bridges straps bridged over the columns"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
