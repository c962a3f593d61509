# a stand-in for the netlist half of the ECO: release 1.0's routed database with flops and gates added beside the
# register port, legally placed with every release cell locked; the new cells' nets lose their wires
# env: RELEASE_DIR (final.odb), OUT_DIR, FLOPS, BUFFERS, INVERTER_PAIRS
read_db $::env(RELEASE_DIR)/final.odb
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flop_count $::env(FLOPS)
set buffer_count $::env(BUFFERS)
set pair_count $::env(INVERTER_PAIRS)

# the area of the register port's flops
set xs {}
set ys {}
set port_flops {}
foreach inst [$block getInsts] {
  if {[string match u_cclk_side.u_reg_port.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend port_flops $inst
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [lindex $xs [expr {[llength $xs] / 4}]] [lindex $ys [expr {[llength $ys] / 4}]] \
  [lindex $xs [expr {3 * [llength $xs] / 4}]] [lindex $ys [expr {3 * [llength $ys] / 4}]]]
puts "test input: [llength $port_flops] register port flops, middle half in [lmap v $area {expr {$v / double($dbu)}}] um"

proc inside {inst} {
  lassign [$inst getLocation] x y
  lassign $::area x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set added {}
set changed_nets [dict create]
proc note_net {net} {
  dict set ::changed_nets [$net getName] 1
}

# the nets to buffer: plain signal nets of two to six pins driven by a logic cell in the area
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set pins [llength [$net getITerms]]
  if {$pins < 2 || $pins > 6} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || ![inside $inst]} {
    continue
  }
  if {[string match *clk* [$net getName]] || [string match *clk* [$master getName]]} {
    continue
  }
  lappend candidates $net
}
set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]
puts "test input: [llength $candidates] nets to choose from"

# a gate between a net's driver and its first load, placed at that load
set serial 0
proc insert_gate {net master_name} {
  set load NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  set master [$::db findMaster $master_name]
  set name eco_test_g[incr ::serial]
  set gate [odb::dbInst_create $::block $master $name]
  set new_net [odb::dbNet_create $::block eco_test_n$::serial]
  $new_net setSigType SIGNAL
  $load disconnect
  $load connect $new_net
  [$gate findITerm A] connect $net
  [$gate findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]] connect $new_net
  lassign [[$load getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::added $gate
  note_net $net
  note_net $new_net
  return $new_net
}

set picks [lrange $candidates 0 [expr {$buffer_count + $pair_count - 1}]]
if {[llength $picks] < $buffer_count + $pair_count} {
  error "test input: only [llength $picks] nets in the area"
}
foreach net [lrange $picks 0 [expr {$buffer_count - 1}]] {
  insert_gate $net sg13g2_buf_1
}
foreach net [lrange $picks $buffer_count end] {
  set middle [insert_gate $net sg13g2_inv_1]
  insert_gate $middle sg13g2_inv_1
}

# new scan flops on leaves of the register port's clock, nearest the area first, while a leaf drives fewer than 8 pins;
# data, reset and scan enable from a neighbour on the same leaf
set port_clock [regsub {^clknet_leaf_\d+_} [[[[lindex $port_flops 0] findITerm CLK] getNet] getName] ""]
lassign $area x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set leaves {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_* $name] || [regsub {^clknet_leaf_\d+_} $name ""] ne $port_clock} {
    continue
  }
  if {[llength [$net getITerms]] - 1 >= 8} {
    continue
  }
  lassign [[[driver_of $net] getInst] getLocation] x y
  for {set pins [expr {[llength [$net getITerms]] - 1}]} {$pins < 8} {incr pins} {
    lappend leaves [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net]
  }
}
set leaves [lmap entry [lsort -integer -index 0 $leaves] {lindex $entry 1}]
puts "test input: [llength $leaves] free pins on leaves of clock $port_clock"
if {[llength $leaves] < $flop_count} {
  error "test input: only [llength $leaves] free leaf pins"
}
set flop_master [$db findMaster sg13g2_sdfrbp_1]
for {set i 0} {$i < $flop_count} {incr i} {
  set leaf [lindex $leaves $i]
  set neighbour NULL
  foreach iterm [$leaf getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] findITerm SCE] ne "NULL"} {
      set neighbour [$iterm getInst]
      break
    }
  }
  if {$neighbour eq "NULL"} {
    error "test input: leaf [$leaf getName] has no scan flop"
  }
  set flop [odb::dbInst_create $block $flop_master eco_test_f$i]
  foreach {pin from} {CLK CLK D Q RESET_B RESET_B SCE SCE SCD Q} {
    set net [[$neighbour findITerm $from] getNet]
    [$flop findITerm $pin] connect $net
    note_net $net
  }
  lassign [$neighbour getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend added $flop
}

# legal places for the new cells alone: fill goes, every release cell is locked for the legalizer
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# the nets on new cells lose their wires; the new nets have none
dict for {name _} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $out_dir/eco_placed.odb
write_def $out_dir/eco_placed.def
set nets_file [open $out_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $nets_file $name
}
close $nets_file
set cells_file [open $out_dir/eco_cells.txt w]
foreach inst $added {
  puts $cells_file "added [$inst getName] [[$inst getMaster] getName]"
}
close $cells_file
puts "test input: [llength $added] cells added, [dict size $changed_nets] nets to route"
