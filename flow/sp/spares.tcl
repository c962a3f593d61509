# Release 1.4: spare cell clusters in release 1.3's placed top, fixed before the clock tree (the specification's spare
# cell page). Reads release 1.3's placed database, adds the clusters, legalizes the other cells around them and writes
# this level's placed database, from which release 1.3's clock tree, route and repair stages run unchanged.
#   SPARE_START    release 1.3's placed database
#   SPARE_PLAN     trial: one cluster in each domain; base: one cluster in each tile that holds logic
#   SPARE_TILE_UM  tile edge
#   SPARE_FILL     base: the share of a tile that its cells must cover for it to take a cluster
source flow/lp/settings.tcl
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan $::env(SPARE_PLAN)
set tile_um $::env(SPARE_TILE_UM)

# The cluster: the architecture's mix and one spare clock gate. Both flops sit behind the gate, whose GATE and SCE are
# tied low, so that they take no clock edge in the base; an ECO opens the gate by moving GATE to the cluster's tiehi.
# In the trial the second flop takes its clock pin from the tielo instead, so that one layout shows how sign-off and
# the project's checks take either scheme.
set cluster_rows {
  {sdfrbp_1 sdfrbp_1 slgcp_1}
  {tielo nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 a21oi_1 o21ai_1 mux2_1 xor2_1 buf_4 dlygate4sd3_1 tiehi}
}
# Each tie drives half of the data inputs. The flops' D and SCD and the gate's GATE and SCE must be low; the other
# inputs only need a level.
set low_inputs {sdfrbp_1 {D SCD} slgcp_1 {GATE SCE} nand2_1 {A B} nor2_1 {A B} inv_1 {A}}
set high_inputs {a21oi_1 {A1 A2 B1} o21ai_1 {A1 A2 B1} mux2_1 {A0 A1 S} xor2_1 {A B} buf_4 {A} dlygate4sd3_1 {A}}

# spare cells stay as placed, and repair leaves them and their tie nets alone (marked once they are connected)
set spare_insts {}
set spare_nets {}
proc spare_inst {name cell} {
  set master [[ord::get_db] findMaster sg13g2_$cell]
  if {$master eq "NULL"} {
    error "spares: no master sg13g2_$cell"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::spare_insts $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register's domain: its clock pin traced back through buffers and clock gates to the clock controller's mux that
# drives it (release 1.3 has one controller a functional clock).
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 16} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set name [$source getName]
    if {$name eq "u_occ_sclk.u_mux.u_cell"} {
      return sclk
    }
    if {$name eq "u_occ_cclk.u_mux.u_cell"} {
      return cclk
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {$master eq $::clock_gate_master} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# placement's repair grows reset and scan enable trees as long buffer chains
proc root_net {net} {
  for {set step 0} {$step < 1000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# scan flops of each domain, with their places, reset and scan enable nets
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set flops [dict create sclk {} cclk {}]
set reset_roots [dict create sclk {} cclk {}]
set port_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp* $master]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    continue
  }
  dict lappend flops $domain $inst
  dict lappend reset_roots $domain [[root_net [[$inst findITerm RESET_B] getNet]] getName]
  if {[string match u_cclk_side.u_reg_port.* [$inst getName]]} {
    lappend port_flops $inst
  }
}
# a domain's reset is the root that most of its scan flops take
set domain_reset [dict create]
foreach domain {sclk cclk} {
  set counts [dict create]
  foreach root [dict get $reset_roots $domain] {
    dict incr counts $root
  }
  set best ""
  set best_count 0
  dict for {root count} $counts {
    if {$count > $best_count} {
      set best $root
      set best_count $count
    }
  }
  dict set domain_reset $domain $best
  puts "spares: $domain has [llength [dict get $flops $domain]] scan flops, reset $best on $best_count of them"
}
set port_x 0.0
set port_y 0.0
foreach inst $port_flops {
  lassign [center $inst] x y
  set port_x [expr {$port_x + $x}]
  set port_y [expr {$port_y + $y}]
}
set port_x [expr {$port_x / [llength $port_flops]}]
set port_y [expr {$port_y / [llength $port_flops]}]
puts [format "spares: the register port's %d scan flops centre on (%.1f, %.1f) um" [llength $port_flops] $port_x $port_y]

# cell area and domain flop counts of each tile, from the placed standard cells
set tile_area [dict create]
set tile_domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [center $inst] x y
  set tile [list [expr {int(floor(($x - $core_x) / $tile_um))}] [expr {int(floor(($y - $core_y) / $tile_um))}]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[dict exists $tile_area $tile]} {
    set area [expr {$area + [dict get $tile_area $tile]}]
  }
  dict set tile_area $tile $area
}
foreach domain {sclk cclk} {
  foreach inst [dict get $flops $domain] {
    lassign [center $inst] x y
    set tile [list [expr {int(floor(($x - $core_x) / $tile_um))}] [expr {int(floor(($y - $core_y) / $tile_um))}]]
    dict set tile_domains $tile $domain [expr {[dict exists $tile_domains $tile $domain] ? [dict get $tile_domains $tile $domain] + 1 : 1}]
  }
}
proc domain_flops {tile domain} {
  return [expr {[dict exists $::tile_domains $tile $domain] ? [dict get $::tile_domains $tile $domain] : 0}]
}
# The cclk logic (register port, FIFO read side, stream output) shares its tiles with sclk logic, whose flops outnumber
# its own in every tile; a tile whose flops are a quarter or more on cclk takes a cclk cluster.
proc tile_domain {tile} {
  set cclk [domain_flops $tile cclk]
  return [expr {$cclk > 0 && 4 * $cclk >= $cclk + [domain_flops $tile sclk] ? "cclk" : "sclk"}]
}

# The clusters: tile, domain, and the point in the tile nearest which the cluster goes
set clusters {}
set port_radius_um 150.0
proc tile_middle {tile} {
  lassign $tile i j
  return [list [expr {$::core_x + ($i + 0.5) * $::tile_um}] [expr {$::core_y + ($j + 0.5) * $::tile_um}]]
}
if {$plan eq "trial"} {
  # cclk: the tile that holds the register port's centre; sclk: the sclk tile with logic farthest from the sclk
  # controller, where the tree's latest leaves are
  set port_tile [list [expr {int(floor(($port_x - $core_x) / $tile_um))}] [expr {int(floor(($port_y - $core_y) / $tile_um))}]]
  lappend clusters [list $port_tile cclk [tile_middle $port_tile]]
  lassign [center [$block findInst u_occ_sclk.u_mux.u_cell]] root_x root_y
  set far_tile ""
  set far 0.0
  dict for {tile area} $tile_area {
    if {$area < 0.3 * $tile_um * $tile_um || [tile_domain $tile] ne "sclk"} {
      continue
    }
    lassign $tile i j
    set distance [expr {abs(($i + 0.5) * $tile_um + $core_x - $root_x) + abs(($j + 0.5) * $tile_um + $core_y - $root_y)}]
    if {$distance > $far} {
      set far $distance
      set far_tile $tile
    }
  }
  lappend clusters [list $far_tile sclk [tile_middle $far_tile]]
} elseif {$plan eq "base"} {
  # every tile whose cells cover SPARE_FILL of it; a tile that reaches within the port radius of the register port's
  # centre takes its cluster at its point nearest that centre, so that the port's ECO finds spares beside it
  foreach tile [lsort -dictionary [dict keys $tile_area]] {
    if {[dict get $tile_area $tile] < $::env(SPARE_FILL) * $tile_um * $tile_um} {
      continue
    }
    lassign $tile i j
    set x_lo [expr {$core_x + $i * $tile_um}]
    set y_lo [expr {$core_y + $j * $tile_um}]
    set near_x [expr {min(max($port_x, $x_lo), $x_lo + $tile_um)}]
    set near_y [expr {min(max($port_y, $y_lo), $y_lo + $tile_um)}]
    if {hypot($near_x - $port_x, $near_y - $port_y) < $port_radius_um} {
      set target [list $near_x $near_y]
    } else {
      set target [tile_middle $tile]
    }
    lappend clusters [list $tile [tile_domain $tile] $target]
  }
} else {
  error "spares: plan $plan is not known"
}

# The place of a cluster: two rows of cells from a row start near the tile's middle, on free row segments clear of
# macros and of fixed cells, searched outwards from the middle.
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict lappend rows [lindex $origin 1] $row
}
proc segment_free {x0 x1 y} {
  # inside one row at y, and clear of every fixed instance
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach inst $::fixed_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y + $::row_dbu && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}
set fixed_insts {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    lappend fixed_insts $inst
  }
}
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
# one free site between cells, so that each pin has tracks beside its neighbours'
proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [expr {[[[ord::get_db] findMaster sg13g2_$cell] getWidth] + $::site_dbu}]
  }
  return $width
}
set cluster_width [tcl::mathfunc::max {*}[lmap cells $cluster_rows {row_width $cells}]]

# the free place nearest the target, searched outwards from it, with the cluster's middle inside its tile
proc find_place {tile target_x target_y} {
  lassign $tile i j
  set tile_dbu [expr {round($::tile_um * $::dbu)}]
  set half [expr {$tile_dbu / 2}]
  set x_lo [expr {round(($::core_x + $i * $::tile_um) * $::dbu)}]
  set y_lo [expr {round(($::core_y + $j * $::tile_um) * $::dbu)}]
  set mid_x [expr {round($target_x * $::dbu)}]
  set mid_y [expr {round($target_y * $::dbu)}]
  set core [$::block getCoreArea]
  set rows_up [llength $::cluster_rows]
  set best ""
  set best_distance 1e30
  foreach y [lsort -integer [dict keys $::rows]] {
    set dy [expr {abs($y - $mid_y)}]
    set middle_y [expr {$y + $rows_up * $::row_dbu / 2}]
    if {$dy > $half || $middle_y < $y_lo || $middle_y > $y_lo + $tile_dbu} {
      continue
    }
    for {set dx 0} {$dx <= $half} {incr dx [expr {4 * $::site_dbu}]} {
      foreach sign {-1 1} {
        set x [expr {$mid_x + $sign * $dx - $::cluster_width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $::site_dbu) * $::site_dbu}]
        set middle_x [expr {$x + $::cluster_width / 2}]
        if {$middle_x < $x_lo || $middle_x > $x_lo + $tile_dbu} {
          continue
        }
        set distance [expr {hypot($middle_x - $mid_x, $y - $mid_y)}]
        if {$distance >= $best_distance} {
          continue
        }
        set free 1
        for {set k 0} {$k < $rows_up} {incr k} {
          if {![segment_free $x [expr {$x + $::cluster_width}] [expr {$y + $k * $::row_dbu}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free rows for a cluster in tile $tile"
  }
  return $best
}

proc row_orient {y} {
  return [[lindex [dict get $::rows $y] 0] getOrient]
}

# the domain's nets that a spare flop takes: the reset and scan enable of its nearest flop on the domain's reset
proc nearest_flop {domain x y} {
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::flops $domain] {
    if {[[root_net [[$inst findITerm RESET_B] getNet]] getName] ne [dict get $::domain_reset $domain]} {
      continue
    }
    lassign [center $inst] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
proc domain_clock {domain} {
  return [[[$::block findInst u_occ_${domain}.u_mux.u_cell] findITerm X] getNet]
}

set spare_area 0.0
set spare_count 0
set placed {}
foreach cluster $clusters {
  lassign $cluster tile domain target
  lassign $tile i j
  set stem [format "spare_x%02dy%02d" $i $j]
  lassign [find_place $tile {*}$target] x y
  set cells [dict create]
  set k 0
  foreach row $cluster_rows {
    set row_y [expr {$y + $k * $row_dbu}]
    set cx $x
    foreach cell $row {
      set index [expr {[dict exists $cells $cell] ? [llength [dict get $cells $cell]] : 0}]
      set inst [spare_inst ${stem}_${cell}_$index $cell]
      $inst setOrient [row_orient $row_y]
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      dict lappend cells $cell $inst
      incr cx [expr {[[$inst getMaster] getWidth] + $site_dbu}]
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
      incr spare_count
    }
    incr k
  }
  set low [odb::dbNet_create $block ${stem}_lo]
  set high [odb::dbNet_create $block ${stem}_hi]
  set gated [odb::dbNet_create $block ${stem}_gclk]
  lappend spare_nets $low $high
  connect [lindex [dict get $cells tielo] 0] L_LO $low
  connect [lindex [dict get $cells tiehi] 0] L_HI $high
  dict for {cell pins} $low_inputs {
    foreach inst [dict get $cells $cell] {
      foreach pin $pins {
        connect $inst $pin $low
      }
    }
  }
  dict for {cell pins} $high_inputs {
    foreach inst [dict get $cells $cell] {
      foreach pin $pins {
        connect $inst $pin $high
      }
    }
  }
  # the gate on the domain's clock, the flops on the domain's reset and scan enable
  set gate [lindex [dict get $cells slgcp_1] 0]
  connect $gate CLK [domain_clock $domain]
  connect $gate GCLK $gated
  lassign [center [lindex [dict get $cells sdfrbp_1] 0]] fx fy
  set neighbour [nearest_flop $domain $fx $fy]
  set flop_index 0
  foreach flop [dict get $cells sdfrbp_1] {
    connect $flop RESET_B [[$neighbour findITerm RESET_B] getNet]
    connect $flop SCE [[$neighbour findITerm SCE] getNet]
    if {$plan eq "trial" && $flop_index == 1} {
      connect $flop CLK $low
    } else {
      connect $flop CLK $gated
    }
    incr flop_index
  }
  set distance [expr {hypot($fx - $port_x, $fy - $port_y)}]
  lappend placed [list $stem $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
  puts [format "spares: cluster %s (%s; tile flops sclk %d, cclk %d) at (%.2f, %.2f) um, %.1f um from the register port's centre, reset and scan enable of %s" \
    $stem $domain [domain_flops $tile sclk] [domain_flops $tile cclk] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance [$neighbour getName]]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}

# Pin access (design review R29): a spare output has no net in the base, so the router may run Metal2 over it. A
# Metal2 blockage of one Via1 pad on each open output keeps one landing free for an ECO: on the pin's largest Metal1
# shape that holds a whole Via1 cut, on a Metal2 track where one crosses it. The router holds its spacing to the blockage, so the pad keeps its
# spacing too. Only that one pad is held, so that the tie nets still reach the inputs beside it. Inputs need none:
# their tie net reaches each of them.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set pad_dbu [expr {round(0.145 * $dbu)}]
set cut_dbu [expr {round(0.095 * $dbu)}]
set track_grid [$block findTrackGrid $metal2]
set track_xs [$track_grid getGridX]
set blocked_pins 0
foreach inst $spare_insts {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set best ""
    set best_area 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set shape_width [expr {[$shape xMax] - [$shape xMin]}]
        set shape_height [expr {[$shape yMax] - [$shape yMin]}]
        set area [expr {$shape_width * $shape_height}]
        if {$shape_width >= 2 * $cut_dbu && $shape_height >= 2 * $cut_dbu && $area > $best_area} {
          set best_area $area
          set y0 [expr {$flipped ? $height - [$shape yMax] : [$shape yMin]}]
          set y1 [expr {$flipped ? $height - [$shape yMin] : [$shape yMax]}]
          set best [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + $y0}] \
                         [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + $y1}]]
        }
      }
    }
    if {$best eq ""} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no Metal1 shape that holds a Via1 cut"
    }
    lassign $best x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach track $track_xs {
      if {$track >= $x0 + $cut_dbu && $track <= $x1 - $cut_dbu} {
        set x $track
        break
      }
    }
    set y [expr {($y0 + $y1) / 2}]
    odb::dbObstruction_create $block $metal2 [expr {$x - $pad_dbu}] [expr {$y - $pad_dbu}] [expr {$x + $pad_dbu}] [expr {$y + $pad_dbu}]
    incr blocked_pins
  }
}
puts "spares: $blocked_pins open outputs with a Metal2 blockage over one Via1 landing"

foreach net $spare_nets {
  $net setDoNotTouch 1
}

# the other cells move off the clusters' rows
detailed_placement
check_placement -verbose

set core_figures [open $build_dir/outline.txt]
set budget_um2 [expr {0.0035 * [dict get [read $core_figures] core_um2]}]
close $core_figures
if {$spare_area > $budget_um2} {
  error [format "spares: %.1f um2 of spares, over the budget of 0.35 points of the core (%.1f um2)" $spare_area $budget_um2]
}
set near 0
foreach p $placed {
  if {[lindex $p 4] <= $port_radius_um} {
    incr near
  }
}
if {$plan eq "base" && $near < 4} {
  error "spares: $near clusters within $port_radius_um um of the register port's centre, 4 needed"
}
set outline [open $build_dir/outline.txt]
set figures [dict create {*}[read $outline]]
close $outline
set core_um2 [dict get $figures core_um2]
set with [expr {100.0 * ([dict get $figures total_um2] + $spare_area) / $core_um2}]
set report [open $build_dir/spares.txt w]
puts $report "spare_clusters [llength $placed]"
puts $report "spare_cells $spare_count"
puts $report [format "spare_um2 %.2f" $spare_area]
puts $report [format "spare_points %.3f" [expr {100.0 * $spare_area / $core_um2}]]
puts $report "utilization_without_spares_pct [dict get $figures utilization_pct]"
puts $report [format "utilization_with_spares_pct %.2f" $with]
puts $report "clusters_within_150um_of_register_port $near"
foreach p $placed {
  puts $report [format "cluster %s %s %.2f %.2f %.1f" {*}$p]
}
close $report
puts [format "spares: %d clusters, %d cells, %.1f um2 (%.3f points of the core); starting utilization %.2f%% with spares, %s%% without" \
  [llength $placed] $spare_count $spare_area [expr {100.0 * $spare_area / $core_um2}] $with [dict get $figures utilization_pct]]

write_db $build_dir/place_dp.odb
write_def $build_dir/place_dp.def
write_verilog $build_dir/place.v
