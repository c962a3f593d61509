# The timing model of a level is written on sign-off's own parasitics, and derated as sign-off derates.

# The design-wide early and late derates of the constraints in a folder, each set once.
proc sdc_derates {sdc_dir} {
  set derates [dict create]
  foreach sdc [glob $sdc_dir/*.sdc] {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
        if {[dict exists $derates $side]} {
          error "handoff: set_timing_derate -$side twice in $sdc_dir"
        }
        dict set derates $side $factor
      }
    }
    close $file
  }
  foreach side {early late} {
    if {![dict exists $derates $side]} {
      error "handoff: no design-wide set_timing_derate -$side in $sdc_dir"
    }
  }
  return $derates
}

# write_timing_model derates setup and hold, but not the clock-to-output, combinational and clock tree arcs. Every
# cell and wire of those paths is derated alike at sign-off, so each delay table scales by the derate of its side:
# the groups with an sdf_cond and min_clock_tree_path are early, the others late. Transition tables stay as they are.
# The model's timer reads sign-off's parasitics a little slower than sign-off's own (8.7 ps more on the 1.86 ns sclk
# tree at slow), so each check grows by check_margin, each late delay arc by arc_margin and each early one shrinks
# by it.
proc write_model_margins {lib_file early late check_margin arc_margin} {
  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set counts [dict create clocked 0 checks 0]
  foreach line $lines {
    if {[string trim $line] eq "timing() \{"} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend kept $line
      continue
    }
    lappend group $line
    if {[string trim $line] ne "\}" || [string length $line] - [string length [string trimleft $line]] != 6} {
      continue
    }
    set text [join $group "\n"]
    regexp {timing_type : (\w+);} $text -> type
    if {$type in {rising_edge falling_edge combinational min_clock_tree_path max_clock_tree_path}} {
      set is_early [expr {[string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path"}]
      set factor [expr {$is_early ? $early : $late}]
      set offset [expr {[string match *clock_tree_path $type] ? 0.0 : ($is_early ? -$arc_margin : $arc_margin)}]
      set group [adjust_tables $group {cell_rise cell_fall} $factor $offset]
      dict incr counts clocked
    } elseif {[regexp {^(setup|hold|recovery|removal)_} $type]} {
      set group [adjust_tables $group {rise_constraint fall_constraint} 1.0 $check_margin]
      dict incr counts checks
    }
    lappend kept {*}$group
    set group {}
  }
  if {![dict get $counts clocked] || ![dict get $counts checks]} {
    error "handoff: $lib_file has [dict get $counts clocked] clocked arcs and [dict get $counts checks] checks"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $counts
}

# Each value of the named tables of one timing group, times factor, plus offset.
proc adjust_tables {group tables factor offset} {
  set adjusted {}
  set inside 0
  foreach line $group {
    set word [string trim $line]
    if {[regexp {^(\w+)\(} $word -> name] && $name ne "values"} {
      set inside [expr {$name in $tables}]
    }
    if {$inside && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set values [lmap value [split $numbers ","] { format %.5f [expr {$value * $factor + $offset}] }]
      set line "$head\"[join $values ,]\"$tail"
    }
    if {$word eq "\}"} {
      set inside 0
    }
    lappend adjusted $line
  }
  return $adjusted
}
