# Release 1.4.1, the metal-only change: the plan of scripts/meco_delta.py applied to the spare base's routed database.
# Only pins change their nets; no cell is added, removed, moved or resized. The wires of every net on a changed pin are
# taken up for the held route, and so is the Metal2 blockage over each spare output that now drives a net.
#   BASE_DB     the spare base's final.odb
#   PLAN        the plan
#   OUT_DIR     eco.v (the netlist that eqcheck proves), eco_placed.odb and .def, eco_nets.txt (the nets to route)
source flow/lp/settings.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set changed [dict create]
set pins 0
set created 0
set plan [open $::env(PLAN)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    newnet {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "meco: net [lindex $words 1] exists in the base"
      }
      odb::dbNet_create $block [lindex $words 1]
      incr created
    }
    connect {
      lassign [lrange $words 1 3] inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "meco: no instance $inst_name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "meco: $inst_name has no pin $pin"
      }
      # a spare and its tie nets are marked against repair in the base; the mark comes back once the pin is moved
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      foreach mark_net [list $old $net] {
        if {$mark_net ne "NULL" && [$mark_net isDoNotTouch]} {
          $mark_net setDoNotTouch 0
          dict set ::restore_nets [$mark_net getName] $mark_net
        }
      }
      if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed [$net getName] $net
      $inst setDoNotTouch $touch
      incr pins
    }
    default {
      error "meco: unparsed plan line: $line"
    }
  }
}
close $plan
if {[info exists ::restore_nets]} {
  dict for {name net} $::restore_nets {
    $net setDoNotTouch 1
  }
}

# no cell changed master, place or orientation
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    error "meco: [$inst getName] changed"
  }
}

# the blockage over a spare output that now drives a net goes, so that the route reaches the pin
set metal2 [[ord::get_db_tech] findLayer Metal2]
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal2} {
    continue
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$box xMax] <= [$inst_box xMin] || [$box xMin] >= [$inst_box xMax] ||
        [$box yMax] <= [$inst_box yMin] || [$box yMin] >= [$inst_box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$box xMax] > [$pin_box xMin] && [$box xMin] < [$pin_box xMax] &&
          [$box yMax] > [$pin_box yMin] && [$box yMin] < [$pin_box yMax]} {
        lappend lifted $obstruction
        break
      }
    }
  }
}
foreach obstruction [lsort -unique $lifted] {
  odb::dbObstruction_destroy $obstruction
}
set lifted [llength [lsort -unique $lifted]]

set names [lsort [dict keys $changed]]
set nets_file [open $out_dir/eco_nets.txt w]
foreach name $names {
  set net [dict get $changed $name]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "meco: a changed pin is on the supply net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file
puts "meco: $pins pins moved, $created nets created, [llength $names] nets to route, $lifted spare output blockages lifted"

write_verilog $out_dir/eco.v
write_db $out_dir/eco_placed.odb
write_def $out_dir/eco_placed.def
