# The placement's slew repair grows the trees of the reset and scan enable nets as chains along their loads, which
# put the reset release 3.5 ns late at the far flops. Each large tree of plain buffers is taken out here and
# planned anew as a tree, before the clock tree takes its place in the rows.
set block [ord::get_db_block]
set tree_buffer_limit 32
set clock_ports {sclk cclk tclk clk}

proc is_plain_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && ![$inst isFixed]}
}

proc buffer_tree {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_plain_buffer [$iterm getInst]]} {
        continue
      }
      set buffer [$iterm getInst]
      lappend found [$buffer getName]
      set output [$buffer getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

set rebuilt_nets 0
set removed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_ports} {
    continue
  }
  set root 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_master [[$driver getMaster] getName]
      set root [expr {![is_plain_buffer $driver] && ![string match sg13g2_tie* $driver_master] && ![$driver isBlock]}]
    }
  }
  if {!$root} {
    continue
  }
  set tree [buffer_tree $net]
  if {[llength $tree] >= $tree_buffer_limit} {
    puts "fanout: [$net getName] had [llength $tree] buffers"
    lappend removed {*}$tree
    incr rebuilt_nets
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "fanout: [llength $removed] buffers of $rebuilt_nets trees removed"
estimate_parasitics -placement
repair_design
