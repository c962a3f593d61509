set mode $env(MEASURE_MODE)
set corner $env(MEASURE_CORNER)
set tag "$mode $corner"
set report [open $env(MEASURE_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "FAIL clock report $::tag: $message"
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

foreach name {MEASURE_TOP MEASURE_LIBERTY MEASURE_NETLISTS MEASURE_PARASITICS MEASURE_SDC MEASURE_DOMAINS MEASURE_SKEW_LIMIT MEASURE_LEAD_LIMIT} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    stop "setting $name is empty"
  }
}

# design, parasitics and constraints
set_thread_count 4
foreach library $env(MEASURE_LIBERTY) {
  read_liberty [input_file $library]
}
foreach netlist $env(MEASURE_NETLISTS) {
  read_verilog [input_file $netlist]
}
if {![link_design $env(MEASURE_TOP)]} {
  stop "$env(MEASURE_TOP) does not link"
}

# Every leaf instance must be a cell of the libraries read, and every macro a memory. A module that no netlist
# defines links as an empty box (STA-0198, a warning only), and a block linked as its timing abstract shows one clock
# pin for all the sinks behind it; either would hide sinks from the walk and from the count below alike.
set empty_boxes {}
set abstracts {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {![llength $lib_cell]} {
    lappend empty_boxes [get_full_name $cell]
  } elseif {[get_property $lib_cell is_macro] && ![get_property $lib_cell is_memory]} {
    lappend abstracts "[get_full_name $cell] ([get_name $lib_cell])"
  }
}
if {[llength $empty_boxes]} {
  stop "[llength $empty_boxes] instances link as empty boxes, first [lindex $empty_boxes 0]"
}
if {[llength $abstracts]} {
  stop "[llength $abstracts] instances link as a block's timing abstract, first [lindex $abstracts 0]"
}

# sinks of one port, found through the netlist so that every mode sees the same set
# The walk passes through buffers, inverters, clock gates and muxes and stops at clock pins of registers and macros.
# Each sink keeps the parity of inversions from the port, which says which source edge its rising edge comes from.
# A driver's loads are the leaf pins that its wire edges reach, so the walk follows a net into a module instance. A
# hierarchical pin is no load: the timer's edges from one belong to some leaf pin of its net, at the grade's columns
# the top's leaf buffer output, so a walk that took such a pin as a load stopped at each column.
proc domain_sinks {port_name} {
  set sinks [dict create]
  set seen [dict create]
  set drivers [list [list [get_ports $port_name] 0]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers entry]
    lassign $entry driver parity
    foreach wire [get_timing_edges -from $driver] {
      set load [get_property $wire to_pin]
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        continue
      }
      dict set seen $load_name 1
      if {[get_property $load is_register_clock]} {
        dict set sinks $load_name $parity
        continue
      }
      foreach arc [get_timing_edges -from $load] {
        set output [get_property $arc to_pin]
        if {[get_property $output direction] ne "output"} {
          continue
        }
        switch [get_property $arc sense] {
          positive_unate { lappend drivers [list $output $parity] }
          negative_unate { lappend drivers [list $output [expr {1 - $parity}]] }
          default { stop "clock sense through $load_name is [get_property $arc sense]" }
        }
      }
    }
  }
  return $sinks
}

# The count that the walk must reach: the ports from which each register and macro clock pin of the linked design is
# reached, traced backward along the timer's edges through combinational arcs. A cell arc from a register clock pin
# (clock to output) ends the trace there, since that register's output is data.
set source_ports [dict create]
proc pin_sources {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::source_ports $name]} {
    return [dict get $::source_ports $name]
  }
  dict set ::source_ports $name {}
  set ports {}
  if {[llength [get_ports -quiet $name]] && [get_property $pin direction] eq "input"} {
    set ports [list $name]
  }
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_register_clock]} {
      continue
    }
    foreach port [pin_sources $from] {
      if {$port ni $ports} {
        lappend ports $port
      }
    }
  }
  dict set ::source_ports $name $ports
  return $ports
}
set clock_pins [get_pins -hierarchical * -filter "is_register_clock == 1"]
set port_pins [dict create]
foreach pin $clock_pins {
  foreach port [pin_sources $pin] {
    dict lappend port_pins $port [get_full_name $pin]
  }
}

# Each domain's walk must reach every clock pin that its port reaches, before any timing is read.
set walked [dict create]
set counted [dict create]
set short {}
foreach {domain port insertion_limit} $env(MEASURE_DOMAINS) {
  if {![llength [get_ports -quiet $port]]} {
    stop "no port $port for domain $domain"
  }
  set sinks [domain_sinks $port]
  if {![dict size $sinks]} {
    stop "domain $domain has no sinks"
  }
  set expected [expr {[dict exists $port_pins $port] ? [dict get $port_pins $port] : {}}]
  set missed [lmap name $expected {expr {[dict exists $sinks $name] ? [continue] : $name}}]
  if {[llength $missed]} {
    lappend short "the $domain walk reaches [dict size $sinks] sinks and misses [llength $missed] of the\
      [llength $expected] register and macro clock pins that $port reaches, first [lindex $missed 0]"
  }
  dict set walked $domain $sinks
  dict set counted $domain [llength $expected]
}
if {[llength $short]} {
  stop [join $short "; "]
}

proc read_parasitics {} {
  foreach {instance file} $::env(MEASURE_PARASITICS) {
    if {$instance eq "-"} {
      read_spef [input_file $file]
    } else {
      read_spef -path $instance [input_file $file]
    }
  }
}
read_parasitics

set ::clock_tree_built 1
foreach sdc $env(MEASURE_SDC) {
  read_sdc [input_file $sdc]
}
set_propagated_clock [all_clocks]
# An SDC that asked for a clock arrival leaves the timer with reduced nets that a later set_load misses.
read_parasitics

# every loaded net has parasitics, so a file read under the wrong instance or design shows here
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend bare $name
    }
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics, first at [lindex $bare 0]"
}

proc is_memory {pin_name} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  return [get_property [get_lib_cells -of_objects $cell] is_memory]
}

# limits, the specification's
set skew_limit $env(MEASURE_SKEW_LIMIT)
set lead_limit $env(MEASURE_LEAD_LIMIT)

# the ADC capture leaf, when asked for: sink pin patterns, and a floor and a ceiling on its insertion delay
set capture_patterns {}
if {[info exists env(MEASURE_CAPTURE_PINS)] && [string trim $env(MEASURE_CAPTURE_PINS)] ne ""} {
  foreach name {MEASURE_CAPTURE_FLOOR MEASURE_CAPTURE_CEILING} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
      stop "setting $name is empty"
    }
  }
  set capture_patterns $env(MEASURE_CAPTURE_PINS)
  set capture_floor $env(MEASURE_CAPTURE_FLOOR)
  set capture_ceiling $env(MEASURE_CAPTURE_CEILING)
}
set capture_sinks {}

set failed 0
say [format "%-6s %-8s %-5s %-10s %6s %9s %9s %8s %9s  %s" domain mode corner clocks sinks max_ns min_ns skew_ns lead_ns verdict]

foreach {domain port insertion_limit} $env(MEASURE_DOMAINS) {
  set sinks [dict get $walked $domain]
  say "  the walk reaches [dict size $sinks] sinks of the [dict get $counted $domain] register and macro clock pins that\
    $port reaches"

  # arrival of each sink's rising edge, from its own clock's pin, with the late derate of the constraints
  # Every clock here has the default waveform, so a source fall is at half the period.
  set arrivals {}
  set clock_counts [dict create]
  set unclocked {}
  foreach {pin_name parity} $sinks {
    set pin [get_pins $pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked $pin_name
      continue
    }
    set clock [lindex $clocks 0]
    dict incr clock_counts [get_name $clock]
    set edge [expr {$parity ? [get_property $clock period] / 2.0 : 0.0}]
    set arrival [expr {[get_property $pin arrival_max_rise] - $edge}]
    lappend arrivals [list $arrival $pin_name [is_memory $pin_name]]
    foreach pattern $capture_patterns {
      if {[string match $pattern $pin_name]} {
        set early [expr {[get_property $pin arrival_min_rise] - $edge}]
        lappend capture_sinks [list $pin_name $domain [get_name $clock] $early $arrival]
        break
      }
    }
  }
  if {[llength $unclocked]} {
    say "FAIL clock $domain $tag: [llength $unclocked] sinks have no single clock, first [lindex $unclocked 0]"
    incr failed
    continue
  }

  set ranked [lsort -real -index 0 $arrivals]
  lassign [lindex $ranked end] latest latest_pin
  lassign [lindex $ranked 0] earliest earliest_pin
  set skew [expr {$latest - $earliest}]

  # SRAM lead: how far the earliest SRAM clock pin precedes the earliest register clock pin
  set registers [lsearch -all -inline -index 2 $ranked 0]
  set memories [lsearch -all -inline -index 2 $ranked 1]
  set lead "-"
  if {[llength $memories] && [llength $registers]} {
    set lead [format %.3f [expr {[lindex $registers 0 0] - [lindex $memories 0 0]}]]
  }

  set faults {}
  if {$latest > $insertion_limit} {
    lappend faults "insertion [format %.3f $latest] ns over $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    lappend faults "skew [format %.3f $skew] ns over $skew_limit ns"
  }
  if {$lead ne "-" && $lead > $lead_limit} {
    lappend faults "SRAM lead $lead ns over $lead_limit ns"
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set clock_names [join [lmap {name count} $clock_counts {set name}] +]
  say [format "%-6s %-8s %-5s %-10s %6d %9.3f %9.3f %8.3f %9s  %s" $domain $mode $corner $clock_names [dict size $sinks] \
    $latest $earliest $skew $lead $verdict]
  say "  latest $latest_pin, earliest $earliest_pin"
  foreach {name count} $clock_counts {
    say "  $count sinks on $name"
  }
  if {[llength $faults]} {
    incr failed
  }
  say "$verdict clock $domain $tag[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}

# The floor keeps the ADC's setup at the falling edge, where the capture clock comes early, so it is judged on the
# early arrival; the ceiling is the insertion limit, judged on the late one. The floor holds for the ADC's own clock,
# so a session that runs the leaf on another clock (tclk in shift) judges the ceiling alone.
if {[llength $capture_patterns]} {
  if {![llength $capture_sinks]} {
    say "FAIL clock capture leaf $tag: no sink matches [join $capture_patterns]"
    incr failed
  } else {
    lassign [lindex [lsort -real -index 3 $capture_sinks] 0] earliest_pin - - earliest
    lassign [lindex [lsort -real -index 4 $capture_sinks] end] latest_pin - - - latest
    set capture_clocks [lsort -unique [lmap sink $capture_sinks {lindex $sink 2}]]
    set own_clock 1
    foreach sink $capture_sinks {
      if {[lindex $sink 1] ne [lindex $sink 2]} {
        set own_clock 0
      }
    }
    set faults {}
    if {$own_clock && $earliest < $capture_floor} {
      lappend faults "earliest insertion [format %.3f $earliest] ns under the floor $capture_floor ns"
    }
    if {$latest > $capture_ceiling} {
      lappend faults "latest insertion [format %.3f $latest] ns over the ceiling $capture_ceiling ns"
    }
    set bounds [expr {$own_clock ? "floor $capture_floor ns, ceiling $capture_ceiling ns" \
      : "ceiling $capture_ceiling ns, no floor on [join $capture_clocks +]"}]
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    say "$verdict clock capture leaf $tag: [llength $capture_sinks] sinks on [join $capture_clocks +],\
      insertion [format %.3f $earliest] ns earliest (early derate) to [format %.3f $latest] ns latest (late derate),\
      $bounds[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
    say "  earliest $earliest_pin, latest $latest_pin"
    if {[llength $faults]} {
      incr failed
    }
  }
}
close $report

if {$failed} {
  exit 1
}
