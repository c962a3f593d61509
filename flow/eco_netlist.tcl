# the ECO's netlist and placement half: the plan of scripts/eco_cones.py applied to the release's routed database
source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(RELEASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_pattern sg13g2_fill_*

proc plain {name} {
  return [string map {\\ ""} $name]
}

# pin sets and places as released
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  dict set pins_before [$net getName] [lsort $pins]
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# fill leaves for the placement; it comes back after, but where a new cell sits
set fills {}
foreach inst [$block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [plain [$inst getName]] $inst
}
set net_of [dict create]
foreach net [$block getNets] {
  dict set net_of [plain [$net getName]] $net
}

proc find_inst {name} {
  set key [plain $name]
  if {![dict exists $::inst_of $key]} {
    error "eco: no cell $name"
  }
  return [dict get $::inst_of $key]
}

proc find_net {name} {
  set key [plain $name]
  if {![dict exists $::net_of $key]} {
    error "eco: no net $name"
  }
  return [dict get $::net_of $key]
}

# the plan, a line an edit; names keep their backslashes, so lines are split as strings, not as lists
set plan [dict create net {} cell {} connect {} remove {}]
set plan_file [open $::env(ECO_PLAN)]
while {[gets $plan_file line] >= 0} {
  set words [split $line " "]
  dict lappend plan [lindex $words 0] [lrange $words 1 end]
}
close $plan_file

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_dbu [expr {round($site_width * $dbu)}]

# a cell's lower left at a target centre, on the nearest row and site
proc place_at {inst x y} {
  set master [$inst getMaster]
  set want_y [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x orient
    if {$best eq {} || abs($row_y - $want_y) < abs([lindex $best 0] - $want_y)} {
      set best $row
    }
  }
  lassign $best row_y row_x orient
  set want_x [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set site [expr {round(double($want_x - $row_x) / $::site_dbu)}]
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $site * $::site_dbu}] $row_y
  $inst setPlacementStatus PLACED
}

set kind_of [dict create]
set added {}
foreach item [dict get $plan net] {
  set name [lindex $item 0]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  dict set net_of [plain $name] $net
}
foreach item [dict get $plan cell] {
  lassign $item name master_name kind x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  dict set inst_of [plain $name] $inst
  place_at $inst $x $y
  dict set kind_of $name $kind
  lappend added $inst
}
foreach item [dict get $plan connect] {
  lassign $item inst_name pin net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}
set removed {}
foreach item [dict get $plan remove] {
  lassign $item name kind
  set inst [find_inst $name]
  lappend removed [list [$inst getName] [[$inst getMaster] getName] $kind]
  odb::dbInst_destroy $inst
  dict unset inst_of [plain $name]
}
# nets that lost every pin go, wires and all
set dead_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend dead_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
# a scan flop's scan enable is no functional pin; every new pin must be joined
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $dead_nets] nets gone"

# legal places for the new cells alone: every other cell is locked while the placer runs
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}

# fill comes back where no new cell sits; the gaps left get new fill
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set new_boxes {}
foreach inst $added {
  lappend new_boxes [$inst getBBox]
}
set fill_removed {}
foreach fill $fills {
  lassign $fill name master_name location orient status
  set master [$db findMaster $master_name]
  lassign $location x y
  set box [odb::Rect]
  $box init $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  set hit 0
  foreach other $new_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend fill_removed [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set before_fill [dict create]
foreach inst [$block getInsts] {
  dict set before_fill [$inst getName] 1
}
filler_placement -prefix eco_fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_fill [$inst getName]]} {
    lappend fill_added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
global_connect
check_placement -verbose
puts "eco: check_placement found no fault"

# the cell list: added, removed and moved, each with its kind
set cells_file [open $eco_dir/eco_cells.txt w]
foreach inst $added {
  puts $cells_file "added [$inst getName] [[$inst getMaster] getName] [dict get $kind_of [$inst getName]]"
}
foreach item $fill_added {
  puts $cells_file "added [lindex $item 0] [lindex $item 1] fill"
}
foreach item $removed {
  puts $cells_file "removed [lindex $item 0] [lindex $item 1] [lindex $item 2]"
}
foreach item $fill_removed {
  puts $cells_file "removed [lindex $item 0] [lindex $item 1] fill"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name] || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  lassign [dict get $place_before $name] master location orient status
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [list $master $location $orient $status]} {
    set kind [expr {[string match $fill_pattern $master] ? "fill" : "cell"}]
    puts $cells_file "moved $name $master $kind"
    incr moved
  }
}
close $cells_file

# nets to route: those with a pin on an added cell, and those whose pins changed
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  set on_added 0
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $added_names [[$iterm getInst] getName]]} {
      set on_added 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  set name [$net getName]
  if {$on_added || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    lappend eco_nets $name
  }
}
set nets_file [open $eco_dir/eco_nets.txt w]
foreach name [lsort $eco_nets] {
  puts $nets_file $name
}
close $nets_file
set gone_file [open $eco_dir/eco_nets_removed.txt w]
foreach name [lsort $dead_nets] {
  puts $gone_file $name
}
close $gone_file

write_db $eco_dir/eco_placed.odb
write_def $eco_dir/eco_placed.def
write_verilog $eco_dir/eco_placed.v
puts "eco: [llength $added] cells added, [llength $removed] removed, $moved moved; fill [llength $fill_removed] removed, [llength $fill_added] added"
puts "eco: [llength $eco_nets] nets to route, [llength $dead_nets] nets removed"
