# Release 1.4.1's held route, in a scratch session: every net off the list becomes a special net with its shapes as
# special wires, so that the routers take it as fixed metal and route only the listed nets. No cell may move: a pin
# that the router can't reach fails the stage. Antennas are bridged in metal, never by a diode. The routed DEF goes to
# the splice (scripts/def_splice.py), which takes the listed nets' wiring alone.
#   ROUTE_DEF    the layout with the change's connections and the listed nets unrouted
#   ROUTE_NETS   one net a line
#   ROUTED_DEF   scratch output
#   ROUTE_DRC    the router's violations
source flow/lp/settings.tcl
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set listed [dict create]
set nets_file [open $::env(ROUTE_NETS)]
foreach name [split [read $nets_file] "\n"] {
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $nets_file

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
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$::shape getBox]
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
set to_route {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "meco route: listed net $name is a supply or special net"
    }
    dict unset listed $name
    lappend to_route $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "meco route: held net $name has no wire"
  }
  incr held_boxes [hold_net $net]
  lappend held_nets $net
}
if {[dict size $listed] > 0} {
  error "meco route: [dict size $listed] listed nets are not in the layout, first [lindex [dict keys $listed] 0]"
}
puts "meco route: [llength $to_route] nets to route, [llength $held_nets] nets held as $held_boxes special boxes"

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -bridge_antennas -verbose 1
set antennas [check_antennas]
puts "meco route: $antennas antenna violations on the scratch"

foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ROUTED_DEF)
