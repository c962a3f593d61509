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
# A clock gate is passed from its clock pin to its output, and each sink keeps the gates that it lies behind. A gate
# that the walk enters at a pin with no arc to its output, its enable say, hides every sink behind it from the walk
# and from the count below alike, so it fails the report.
set walked_gates [dict create]
set faulted_gates [dict create]
set gate_faults {}
proc domain_sinks {port_name domain} {
  set sinks [dict create]
  set seen [dict create]
  set drivers [list [list [get_ports $port_name] 0 {}]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers entry]
    lassign $entry driver parity gates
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
        dict set sinks $load_name [list $parity $gates]
        continue
      }
      set instance [get_cells -of_objects $load]
      set behind $gates
      set outputs {}
      foreach arc [get_timing_edges -from $load] {
        set output [get_property $arc to_pin]
        if {[get_property $output direction] eq "output"} {
          lappend outputs [list $arc $output]
        }
      }
      if {[get_property $instance is_clock_gate]} {
        set gate_name [get_full_name $instance]
        set cell [get_name [get_lib_cells -of_objects $instance]]
        if {![llength $outputs]} {
          dict set ::faulted_gates $gate_name 1
          lappend ::gate_faults "clock gate $gate_name ($cell): the $domain walk reaches it at\
            [get_property [get_property $load liberty_port] name], which has no arc to its output, so the sinks behind it\
            go unwalked"
          continue
        }
        dict set ::walked_gates $gate_name [dict create domain $domain cell $cell clock_pin $load_name \
          output [get_full_name [lindex $outputs 0 1]]]
        lappend behind $gate_name
      }
      foreach pair $outputs {
        lassign $pair arc output
        switch [get_property $arc sense] {
          positive_unate { lappend drivers [list $output $parity $behind] }
          negative_unate { lappend drivers [list $output [expr {1 - $parity}] $behind] }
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

# Each domain's walk must reach every clock pin that its port reaches, and pass every clock gate of the design from
# its clock pin, before any timing is read.
set walked [dict create]
set counted [dict create]
set short {}
foreach {domain port insertion_limit} $env(MEASURE_DOMAINS) {
  if {![llength [get_ports -quiet $port]]} {
    stop "no port $port for domain $domain"
  }
  set sinks [domain_sinks $port $domain]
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

# sinks behind each gate; a gate that no walk passes, or that passes no sink, leaves its registers unmeasured
set gate_sinks [dict create]
dict for {domain sinks} $walked {
  dict for {pin_name sink} $sinks {
    foreach gate_name [lindex $sink 1] {
      dict lappend gate_sinks $gate_name $pin_name
    }
  }
}
foreach instance [get_cells -hierarchical -quiet -filter "is_clock_gate == true"] {
  set gate_name [get_full_name $instance]
  if {[dict exists $walked_gates $gate_name] || [dict exists $faulted_gates $gate_name]} {
    continue
  }
  lappend gate_faults "clock gate $gate_name ([get_name [get_lib_cells -of_objects $instance]]) is on no domain's walk"
}
# a gate with nothing behind it hides no sink, so the figures are still taken, and the session fails at the end
set idle_gates {}
dict for {gate_name gate} $walked_gates {
  if {![dict exists $gate_sinks $gate_name]} {
    lappend idle_gates "clock gate $gate_name ([dict get $gate cell]): the [dict get $gate domain] walk passes it and\
      reaches no sink behind it"
    dict set gate_sinks $gate_name {}
  }
}
if {[llength $short]} {
  lappend gate_faults [join $short "; "]
}
if {[llength $gate_faults]} {
  foreach fault [lrange $gate_faults 0 end-1] {
    say "FAIL clock report $tag: $fault"
  }
  stop [lindex $gate_faults end]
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

# limits, the specification's; the clock slew limit only where a session sets it
set skew_limit $env(MEASURE_SKEW_LIMIT)
set lead_limit $env(MEASURE_LEAD_LIMIT)
set slew_limit ""
if {[info exists env(MEASURE_SLEW_LIMIT)]} {
  set slew_limit [string trim $env(MEASURE_SLEW_LIMIT)]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# each gate's figures to a file beside the report, and the widest of them to the report
set gate_file [open [file rootname $env(MEASURE_REPORT)].gates w]
puts $gate_file [format "%-6s %-50s %-16s %6s %6s %9s %8s" domain gate cell sinks loads delay_ns slew_ns]
proc gate_lines {domain rows gated sink_count innermost} {
  foreach row $rows {
    puts $::gate_file [format "%-6s %-50s %-16s %6d %6d %9s %8s" $domain {*}$row]
  }
  if {![llength $rows]} {
    say "  clock gates: none on the $domain walk"
    return
  }
  set sizes [lsort -integer [dict values $innermost]]
  set held [expr {[lindex $sizes 0] == [lindex $sizes end] ? [lindex $sizes 0] : "[lindex $sizes 0] to [lindex $sizes end]"}]
  set leaves [expr {[dict size $innermost] ? "[counted [dict size $innermost] "leaf gate" "leaf gates"], $held each" : "no leaf gate"}]
  say "  clock gates: [counted [llength $rows] gate gates] walked from clock pin to output; $gated of the $sink_count\
    sinks lie behind $leaves, [expr {$sink_count - $gated}] behind none"
  # the widest slew, the longest delay and the most loads, one line a gate
  set timed [lsearch -all -inline -not -exact -index 4 $rows -]
  set worst [dict create]
  foreach {index what} {5 "widest output slew" 4 "longest delay" 3 "most loads"} {
    set pool [expr {$index == 4 ? $timed : $rows}]
    if {[llength $pool]} {
      dict lappend worst [lindex [lsort -real -index $index $pool] end] $what
    }
  }
  dict for {row whats} $worst {
    lassign $row gate_name cell sinks loads delay slew
    say "  [join $whats {, }]: $gate_name ($cell), [counted $sinks sink sinks], [counted $loads load loads] on its output,\
      delay $delay ns, output slew $slew ns"
  }
}

proc counted {count one many} {
  return "$count [expr {$count == 1 ? $one : $many}]"
}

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

# A spare level's closed gates (MEASURE_CLOSED_GATES=1): a sink behind a clock gate whose GATE and SCE are both on
# tie-low cells takes no clock edge by its structure, so it is listed apart and not timed. A gate held closed in any
# other way, by case analysis on scan_en say, leaves its sinks unclocked, which fails. Without the setting every walked
# sink needs one clock, as before.
set closed_gates_apart [expr {[info exists env(MEASURE_CLOSED_GATES)] && $env(MEASURE_CLOSED_GATES) eq "1"}]
proc closed_by_ties {gate_name} {
  foreach pin_name {GATE SCE} {
    set pin [get_pins -quiet $gate_name/$pin_name]
    if {![llength $pin]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1 ||
        ![string match sg13g2_tielo [get_name [get_lib_cells -of_objects [get_cells -of_objects $drivers]]]]} {
      return 0
    }
  }
  return 1
}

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
  set held_closed {}
  # a leaf gate has no gate behind it; the controllers' gates, which have, count no sink as gated
  set slews {}
  set gated 0
  set innermost [dict create]
  set outer [dict create]
  foreach {pin_name sink} $sinks {
    foreach gate_name [lrange [lindex $sink 1] 0 end-1] {
      dict set outer $gate_name 1
    }
  }
  foreach {pin_name sink} $sinks {
    lassign $sink parity gates
    if {[llength $gates] && ![dict exists $outer [lindex $gates end]]} {
      incr gated
      dict incr innermost [lindex $gates end]
    }
    set pin [get_pins $pin_name]
    lappend slews [list [pin_slew $pin] $pin_name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] && $closed_gates_apart && [llength $gates] && [closed_by_ties [lindex $gates end]]} {
      lappend held_closed $pin_name
      continue
    }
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
  if {[llength $held_closed]} {
    say "  closed gates: [llength $held_closed] sinks behind gates with GATE and SCE on tie-low cells take no clock edge\
      and are not timed, first [lindex $held_closed 0]"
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

  # slew at every sink and at each gate's output; the specification's limit holds at the typical corner, where a
  # session gives it
  lassign [lindex [lsort -real -index 0 $slews] end] widest_slew widest_slew_pin
  set gate_rows {}
  dict for {gate_name gate} $walked_gates {
    if {[dict get $gate domain] ne $domain} {
      continue
    }
    set output [get_pins [dict get $gate output]]
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set delay "-"
    if {[llength [get_property $output clocks]]} {
      set delay [format %.3f [expr {[get_property $output arrival_max_rise]
                                    - [get_property [get_pins [dict get $gate clock_pin]] arrival_max_rise]}]]
    }
    lappend gate_rows [list $gate_name [dict get $gate cell] [llength [dict get $gate_sinks $gate_name]] $loads $delay \
      [format %.3f [pin_slew $output]]]
  }
  if {$slew_limit ne ""} {
    if {$widest_slew > $slew_limit} {
      lappend faults "sink slew [format %.3f $widest_slew] ns over $slew_limit ns at $widest_slew_pin"
    }
    set over [lmap row $gate_rows {expr {[lindex $row 5] > $slew_limit ? [lindex $row 0] : [continue]}}]
    if {[llength $over]} {
      lappend faults "[counted [llength $over] "clock gate output" "clock gate outputs"] over $slew_limit ns of slew,\
        first [lindex $over 0]"
    }
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set clock_names [join [lmap {name count} $clock_counts {set name}] +]
  say [format "%-6s %-8s %-5s %-10s %6d %9.3f %9.3f %8.3f %9s  %s" $domain $mode $corner $clock_names [dict size $sinks] \
    $latest $earliest $skew $lead $verdict]
  say "  latest $latest_pin, earliest $earliest_pin"
  foreach {name count} $clock_counts {
    say "  $count sinks on $name"
  }
  say "  sink slew: widest [format %.3f $widest_slew] ns at $widest_slew_pin"
  gate_lines $domain $gate_rows $gated [dict size $sinks] $innermost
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
foreach idle $idle_gates {
  say "FAIL clock report $tag: $idle"
  incr failed
}
close $report
close $gate_file

if {$failed} {
  exit 1
}
