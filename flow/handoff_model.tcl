# The timing model of a level is written on the parasitics and derates that sign-off times with.

# The cut layers' resistances of the technology LEF. The database holds setRC.tcl's, ten times lower, which shorten
# every tree and wire: at fast the cclk tree to the register port was 0.126 ns early, and its hold 0.125 ns optimistic.
proc kit_cut_resistances {lef_file} {
  set resistances [dict create]
  set lef [open $lef_file]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set cut 0 } }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE { if {$cut && $layer ne "" && ![dict exists $resistances $layer]} { dict set resistances $layer [lindex $words 1] } }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $lef
  if {![dict size $resistances]} {
    error "handoff: no cut resistance in $lef_file"
  }
  return $resistances
}

# One extraction with couplings by the platform's rules on the kit's cuts, its capacitance scaled to the corner's RC,
# written as SPEF and read back, as sign-off's parasitics are.
proc extract_signoff_parasitics {platform capacitance_scale spef_file} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistances $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set raw_file [file rootname $spef_file]_raw.spef
  write_spef $raw_file
  set raw [open $raw_file]
  set scaled [open $spef_file w]
  set unit_found 0
  while {!$unit_found && [gets $raw line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
      set unit_found 1
    }
    puts $scaled $line
  }
  if {!$unit_found} {
    error "handoff: no *C_UNIT line in $raw_file"
  }
  fcopy $raw $scaled
  close $raw
  close $scaled
  file delete $raw_file
  read_spef $spef_file
}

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

# write_timing_model derates setup and hold, but not the clock-to-output and clock tree arcs. Every cell and wire
# of those paths is derated alike at sign-off, so each delay table scales by the derate of its side: the groups
# with an sdf_cond and min_clock_tree_path are early, the others late. Transition tables stay as they are.
proc derate_clocked_arcs {lib_file early late} {
  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set scaled 0
  set factor ""
  set in_table 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "timing() \{"} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {$word eq "\}" && [string length $line] - [string length [string trimleft $line]] == 6} {
        set text [join $group "\n"]
        if {[regexp {timing_type : (rising_edge|falling_edge|min_clock_tree_path|max_clock_tree_path);} $text -> type]} {
          set is_early [expr {[string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path"}]
          set group [scale_delay_tables $group [expr {$is_early ? $early : $late}]]
          incr scaled
        }
        lappend kept {*}$group
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  if {!$scaled} {
    error "handoff: no clock-to-output or clock tree arc in $lib_file"
  }
  set file [open $lib_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $scaled
}

# Multiplies the values of the cell_rise and cell_fall tables of one timing group.
proc scale_delay_tables {group factor} {
  set scaled {}
  set in_delay 0
  foreach line $group {
    set word [string trim $line]
    if {[regexp {^(cell_rise|cell_fall)\(} $word]} {
      set in_delay 1
    } elseif {[regexp {^\w+\(} $word] && ![string match "values(*" $word]} {
      set in_delay 0
    }
    if {$in_delay && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set values [lmap value [split $numbers ","] { format %.5f [expr {$value * $factor}] }]
      set line "$head\"[join $values ,]\"$tail"
    }
    if {$word eq "\}"} {
      set in_delay 0
    }
    lappend scaled $line
  }
  return $scaled
}
