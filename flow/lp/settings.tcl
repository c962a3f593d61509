set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
# release 1.3's column carries a cell name of its own, so that no library mixes it with another release's column
set column_cell bpr_acc_col_lp
set column_dir build/bpr_acc_col_lp
set is_top [expr {$level eq "bpr_top_lp"}]
set module [expr {$is_top ? "bpr_top" : $column_cell}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries of one corner, slow unless a view asks for another; the stages from the clock tree on load slow and fast
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$is_top} {
  read_lef $column_dir/$column_cell.lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libraries [dict create]
foreach library_corner $corners {
  dict lappend corner_libraries $library_corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $library_corner].lib
  dict lappend corner_libraries $library_corner $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $sram_corners $library_corner].lib
  if {$is_top} {
    dict lappend corner_libraries $library_corner $column_dir/${column_cell}_$library_corner.lib
  }
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach library [dict get $corner_libraries $library_corner] {
    read_liberty {*}$corner_option $library
  }
}

# the grid owns Metal5 and TopMetal1, signals stay at or below Metal5
set signal_layers Metal2-Metal5
set site CoreSite
set row_height 3.78
set site_width 0.48

# supply strap pitch and offset from the core's corner, shared by every level so that partitions sit on it
set strap_pitch 76.8
set strap_offset 12.0

# scan twins; the clock controllers' flops run on tclk and the free clocks in every mode, so they stay plain
set scan_twin [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set unscanned_pattern {*u_occ_*}
# Plain flops too: the register port's handshake (registered request, state, acknowledge) stays off the chains. In
# shift the host holds reg_req low, so these flops, clocked by tclk with their functional inputs, bring the port back
# to idle whatever the chains shifted, and a read in a cclk capture gets its acknowledge on the second capture edge.
# On a chain they would take whatever the chain order shifts into them (release 1.3's first routed top left the
# state at 11, where the port waits for the request to fall). The tester reaches them through reg_req.
set unscanned_patterns [list $unscanned_pattern {*u_cclk_side.u_reg_port.req_q*} {*u_cclk_side.u_reg_port.state*} \
  {*u_cclk_side.u_reg_port.reg_ack*}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# read data go straight into flops at a bank's pins: each flop is fixed under its pin in one of two rows
# next to the channel edge, alternate bits in alternate rows, sized as its scan twin
proc anchor_read_flops {macro_name first_row step core_x core_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [$block findInst $macro_name]
  set anchored 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro || ![[$flop getMaster] isSequential]} {
        continue
      }
      set width [[[ord::get_db] findMaster [dict get $::scan_twin [[$flop getMaster] getName]]] getWidth]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set site [expr {round(($pin_x - $width / 2.0 - $core_x * $dbu) / ($::site_width * $dbu))}]
      set row [expr {$first_row + $step * ($bit % 2)}]
      set x [expr {round(($core_x + $site * $::site_width) * $dbu)}]
      set y [expr {round(($core_y + $row * $::row_height) * $dbu)}]
      $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr anchored
    }
  }
  return $anchored
}

# the functional constraints are the mode func, so that later stages can time the shift mode beside it
proc source_stage_sdc {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

# the one clock gate cell of the release: inferred by synthesis in the column, instantiated at the top
set clock_gate_master sg13g2_slgcp_1
