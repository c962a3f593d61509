# ECO route in a scratch session: every net off the list is made special with its shapes as special wires, so that
# the routers see it as fixed metal and route only the listed nets; the routed DEF goes to the splice
# env: ROUTE_DEF (the patched layout), ROUTE_NETS (one net a line), BASE_DEF (the patched layout without fill, the
# splice's base), ROUTED_DEF (scratch output), MOVABLE_CELLS (cells new to the release, which may move),
# MOVED_CELLS (cells moved off shut-in places), LISTED_NETS (the list in the database's spelling), ROUTE_DRC
source flow/settings.tcl
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill comes back after the repair; without it new cells find room
remove_fillers
write_def $::env(BASE_DEF)

# a listed name may come with plain brackets, as the timer writes it; the list goes on in the database's spelling
set listed [dict create]
set nets_file [open $::env(ROUTE_NETS)]
foreach name [split [read $nets_file] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ "" [ \\[ ] \\]} $name]]
  }
  dict set listed [expr {$net eq "NULL" ? $name : [$net getName]}] 1
}
close $nets_file
set listed_file [open $::env(LISTED_NETS) w]
foreach name [lsort [dict keys $listed]] {
  puts $listed_file $name
}
close $listed_file
set movable [dict create]
set cells_file [open $::env(MOVABLE_CELLS)]
foreach name [split [read $cells_file] "\n"] {
  if {$name ne ""} {
    dict set movable $name 1
  }
}
close $cells_file

# held Metal1 and Metal2 boxes by 10 um bucket, to judge which places leave a pin free
set bucket_size [expr {10 * $dbu}]
set access_layers {Metal1 Metal2}
set held_access [dict create]
proc note_access_box {layer box} {
  if {$layer ni $::access_layers} {
    return
  }
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $::bucket_size}]} {$bx <= [$box xMax] / $::bucket_size} {incr bx} {
    for {set by [expr {[$box yMin] / $::bucket_size}]} {$by <= [$box yMax] / $::bucket_size} {incr by} {
      dict lappend ::held_access $bx,$by $entry
    }
  }
}

# the held net's wire becomes an equal set of special boxes, patches and vias included
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc hold_net {net} {
  set wire [$net getWire]
  set boxes 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      if {[$::shape isVia]} {
        lassign [$::shape getViaXY] x y
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        } else {
          note_access_box [[$via getBottomLayer] getName] [$::shape getBox]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$::shape getBox]
        note_access_box [[$::shape getTechLayer] getName] $box
        odb::dbSBox_create $swire [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $boxes
}

set held_nets {}
set held_boxes 0
set held_open 0
set to_route {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "eco route: listed net $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset listed $name
    lappend to_route $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  # a held net of two pins or more without a wire would be left open
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr held_open
    puts "eco route: held net $name has no wire"
  }
  incr held_boxes [hold_net $net]
  lappend held_nets $net
}
if {[dict size $listed] > 0} {
  error "eco route: [dict size $listed] listed nets are not in the layout, first [lindex [dict keys $listed] 0]"
}
if {$held_open > 0} {
  error "eco route: $held_open held nets have no wire"
}
puts "eco route: [llength $to_route] nets to route, [llength $held_nets] nets held as $held_boxes special boxes"

# pins of the cell that held Metal1 or Metal2 covers where it stands
proc covered_pins {inst} {
  set covered 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set hit 0
    for {set bx [expr {[$box xMin] / $::bucket_size}]} {!$hit && $bx <= [$box xMax] / $::bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $::bucket_size}]} {!$hit && $by <= [$box yMax] / $::bucket_size} {incr by} {
        if {![dict exists $::held_access $bx,$by]} {
          continue
        }
        foreach entry [dict get $::held_access $bx,$by] {
          lassign $entry x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set hit 1
            break
          }
        }
      }
    }
    incr covered $hit
  }
  return $covered
}

# A cell whose pin the router can't reach moves to the nearest free place in its own or the next two rows, where
# fewer of its pins lie under held metal, and never back to a place it had.
set window [expr {40 * $dbu}]
set site_step [expr {round($site_width * $dbu)}]
set tried [dict create]
set moved [dict create]
proc move_cell {inst} {
  set block $::block
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  dict lappend ::tried [$inst getName] [list $x $y [$inst getOrient]]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y) > 2 * $height || [$row_box xMax] < $x - $::window || [$row_box xMin] > $x + $::window} {
      continue
    }
    set y0 [$row_box yMin]
    set lo [expr {max([$row_box xMin], $x - $::window)}]
    set hi [expr {min([$row_box xMax], $x + $::window + $width)}]
    set busy {}
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y0 + $height || [$box xMax] <= $lo || [$box xMin] >= $hi} {
        continue
      }
      lappend busy [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y0 + $height} {
        continue
      }
      lappend busy [list [$box xMin] [$box xMax]]
    }
    set orient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    set first [expr {[$row_box xMin] + (($lo - [$row_box xMin] + $::site_step - 1) / $::site_step) * $::site_step}]
    for {set cx $first} {$cx + $width <= $hi} {incr cx $::site_step} {
      set free 1
      foreach span $busy {
        if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {!$free || [lsearch -exact [dict get $::tried [$inst getName]] [list $cx $y0 $orient]] >= 0} {
        continue
      }
      lappend candidates [list [expr {abs($cx - $x) + abs($y0 - $y)}] $cx $y0 $orient]
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    set score [list [covered_pins $inst] $distance]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]} {
      set best [list $score $cx $cy $orient]
    }
    if {[lindex $score 0] == 0} {
      break
    }
  }
  if {$best eq ""} {
    error "eco route: no free place near [$inst getName]"
  }
  lassign $best score cx cy orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  dict set ::moved [$inst getName] 1
  puts "eco route: [$inst getName] moved by [expr {($cx - $x) / double($::dbu)}] [expr {($cy - $y) / double($::dbu)}] um, [lindex $score 0] pins under held metal"
}

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-Metal5 0.0
set max_rounds 8
for {set round 1} {$round <= $max_rounds} {incr round} {
  foreach net $to_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -verbose
  # metal bridges only, so that the scratch changes wires and no cells
  with_output_to_variable route_log {
    set failed [catch {detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -bridge_antennas -verbose 1} message]
  }
  puts $route_log
  if {!$failed} {
    break
  }
  if {![string match *DRT-0073* $message] && ![string match *DRT-0073* $route_log]} {
    error "eco route: detailed route failed: $message"
  }
  set shut_in [dict create]
  foreach {_ pin} [regexp -all -inline {No access point for (\S+) \(} $route_log] {
    dict set shut_in [regsub {/[^/]*$} $pin ""] 1
  }
  if {[dict size $shut_in] == 0} {
    error "eco route: DRT-0073 without a cell named"
  }
  puts "eco route: round $round, [dict size $shut_in] cells with shut-in pins"
  dict for {name _} $shut_in {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $movable $name]} {
      error "eco route: a pin of $name is shut in, and only cells new to the release may move"
    }
    move_cell $inst
  }
}
if {$round > $max_rounds} {
  error "eco route: pins still shut in after $max_rounds rounds"
}
puts "eco route: routed in round $round, [dict size $moved] cells moved off shut-in places"

set moved_file [open $::env(MOVED_CELLS) w]
foreach name [lsort [dict keys $moved]] {
  puts $moved_file $name
}
close $moved_file

# The held nets leave the scratch without their special boxes: the splice takes none of them, and a box odd in both
# directions can't be written as a special path (ODB-0465).
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ROUTED_DEF)
