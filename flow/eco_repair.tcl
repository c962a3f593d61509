# repair of the ECO'd layout, kept local: every release cell and every net off the routed list is dont_touch, so
# repair sizes and buffers only the ECO's cells and nets; new cells are placed with every other cell locked, and
# the nets on cells that changed are listed for the held route
# env: ECO_DIR (eco_routed.odb, eco_routed_new_cells.txt), ROUTED_NETS (nets routed so far, one file or several)
source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco_routed.odb
set ::clock_tree_built 1
source_stage_sdc
source flow/stage_modes.tcl
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
add_shift_mode
source flow/report_clocks.tcl
source flow/report_stage.tcl
set block [ord::get_db_block]

proc read_names {files} {
  set names [dict create]
  foreach file_name $files {
    set handle [open $file_name]
    foreach name [split [read $handle] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $handle
  }
  return $names
}
set new_cells [read_names [list $eco_dir/eco_routed_new_cells.txt]]
set routed_nets [read_names $::env(ROUTED_NETS)]

# timing of the ECO'd layout as routed
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $eco_dir/timing_eco_routed.rpt
report_clock_tree_figures $eco_dir/clocks_eco_routed.rpt

# every cell's master and place, so that the cells that repair changes can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# column edge diodes for the ECO's nets, as the route stage gives every net across a column's edge: one beside the
# column's input pin, one beside each gate that a column output drives
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y name} {
  set name [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$::block findInst $name] ne "NULL"} {
    return
  }
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
dict for {name _} $routed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set column [$iterm getInst]
    if {[[$column getMaster] getName] ne "bpr_acc_col"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] "antenna_[$column getName]_$pin"
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $column || ![$load isInputSignal] || [[$load getInst] getMaster] eq $diode_master} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y "antenna_[[$load getInst] getName]_[[$load getMTerm] getName]"
      }
    }
  }
}
puts "eco repair: $diodes column edge diodes added"

# repair reaches only the ECO's cells and nets
set touch_flags [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set touch_flags inst [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $routed_nets [$net getName]]} {
    dict set touch_flags net [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

# Sign-off extracts the slow corner with 12% more capacitance than these estimates, so limits keep 15% in hand
# and setup keeps 0.1 ns, as in the route stage.
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.1 -skip_cell_moves
repair_timing -hold -hold_margin 0.1 -skip_cell_moves

dict for {name flag} [dict get $touch_flags inst] {
  [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} [dict get $touch_flags net] {
  [$block findNet $name] setDoNotTouch $flag
}

# new and resized cells find legal places with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && ![dict exists $new_cells $name]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# the nets of every new, resized or moved cell go to the held route
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  if {![dict exists $new_cells $name] && [dict exists $before $name]} {
    error "eco repair: release cell $name changed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set nets_file [open $eco_dir/repair_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $nets_file $name
}
close $nets_file
puts "eco repair: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets on them"

write_db $eco_dir/repair_placed.odb
write_def $eco_dir/repair_placed.def
