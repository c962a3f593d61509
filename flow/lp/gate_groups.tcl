# Synthesis splits a wide enable into gates of six registers by bit index, and bit i of a word lies under bit i of the
# banks, so a gate's six registers spanned up to 194 um and its output slew reached 243 ps at typical. Gates on one
# enable and one clock are alike, so their registers are dealt out again by place, six at most to a gate, and each
# gate moves to the middle of its own.
set block [ord::get_db_block]
set gate_limit 6

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net behind repair's buffers
proc root_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc clock_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# recursive bisection along the longer side, in shares that follow the gate counts
proc deal {loads gates} {
  if {$gates == 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [load_place $load] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap load $loads {list [lindex [load_place $load] $index] $load}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set first_gates [expr {$gates / 2}]
  set split [expr {int(round(double([llength $loads]) * $first_gates / $gates))}]
  return [concat [deal [lrange $sorted 0 [expr {$split - 1}]] $first_gates] \
                 [deal [lrange $sorted $split end] [expr {$gates - $first_gates}]]]
}

set families [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set key [list [[root_net [[$inst findITerm GATE] getNet]] getName] [[$inst findITerm CLK] getNet] \
               [[root_net [[$inst findITerm SCE] getNet]] getName]]
  dict lappend families $key $inst
}

set regrouped 0
set moved 0
dict for {key gates} $families {
  set loads {}
  foreach gate $gates {
    lappend loads {*}[clock_loads $gate]
  }
  if {[llength $loads] > $gate_limit * [llength $gates]} {
    continue
  }
  set groups [deal $loads [llength $gates]]
  foreach gate $gates group $groups {
    set out [[$gate findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      if {[$load getNet] ne $out} {
        $load disconnect
        $load connect $out
        incr moved
      }
      lassign [load_place $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    if {$count == 0} {
      continue
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
  }
  if {[llength $gates] > 1} {
    incr regrouped [llength $gates]
  }
}
puts "clock gates: [dict size $families] enables, $regrouped gates regrouped by place, $moved registers moved to another gate"

# The gate comes in one size, and at typical its output reaches the clock slew limit of 150 ps at about 35 fF. A gate
# whose registers spread further, or that has more than six, drives one clock buffer in their middle. That buffer
# drives a group of eight or fewer itself, and the tree of a larger group is built behind it.
set gate_load_limit 0.030
set buffered 0
# the wires of ideal clock nets are priced only on propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [concat {*}[dict values $families]] {
  set loads [clock_loads $inst]
  set out [[$inst findITerm GCLK] getNet]
  if {[llength $loads] <= $gate_limit && [get_property [get_nets [$out getName]] capacitance] <= $gate_load_limit} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [load_place $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set cell [expr {[llength $loads] > 8 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  set stem [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  insert_buffer -buffer_cell $cell -net [$out getName] -buffer_name clock_gate_buffer_$stem -net_name ${stem}_buffered
  set buffer [lindex [lmap iterm [clock_loads $inst] {$iterm getInst}] 0]
  $buffer setLocation $x $y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr buffered
}
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock gates: $buffered gates drive a clock buffer, for more than $gate_limit registers or registers beyond [expr {round($gate_load_limit * 1000)}] fF"
