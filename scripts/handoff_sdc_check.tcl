set level $env(CHECK_LEVEL)
set mode $env(CHECK_MODE)
set sdc_file $env(CHECK_SDC)
set tag "sdc $level $mode"
set report [open $env(CHECK_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  say "FAIL $::tag: $message"
  incr ::failures
}

proc stop {message} {
  fail $message
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

# the routed netlist with the kit's views and, at the top, the column's hand-off views
set_thread_count 4
foreach lef $env(CHECK_LEFS) {
  read_lef [input_file $lef]
}
foreach library $env(CHECK_LIBERTY) {
  read_liberty [input_file $library]
}
read_verilog [input_file $env(CHECK_NETLIST)]
if {[catch {link_design $level} message]} {
  stop "$level does not link: $message"
}
read_spef [input_file $env(CHECK_SPEF)]

# the file stands alone: nothing sourced, no procedure of the budget file called
set sdc [open [input_file $sdc_file]]
set lines [split [read $sdc] "\n"]
close $sdc
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    fail "sources another file: $line"
  }
}

# every object that the file names must match; the timer's own look-ups ask with -quiet
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-quiet" in $args} {
      return [::sta::COMMAND {*}$args]
    }
    set found [::sta::COMMAND -quiet {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc stopped: $message"
}
foreach call $unmatched {
  fail "matches nothing: $call"
}
set_propagated_clock [all_clocks]

# port budgets count from a reference pin on the routed tree, but where the specification times a port at its pin
set pin_timed [expr {[info exists env(CHECK_PIN_TIMED)] ? $env(CHECK_PIN_TIMED) : {}}]
set port_delays 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction ports]} {
    continue
  }
  incr port_delays
  if {[regexp -- {-reference_pin \[get_pins \{[^\}]+\}\]} $line]} {
    continue
  }
  foreach port $ports {
    set timed_at_pin 0
    foreach pattern $pin_timed {
      if {[string match $pattern $port]} {
        set timed_at_pin 1
      }
    }
    if {!$timed_at_pin} {
      fail "$direction delay of $port has no reference pin: $line"
    }
  }
}
if {$port_delays == 0} {
  fail "no port delay in the file"
}

# check_setup on its own lists an endpoint that only a bound such as set_max_delay constrains; such an endpoint counts
# as constrained when the timer finds a late path to it with a slack
set untimed [expr {[info exists env(CHECK_UNTIMED)] ? $env(CHECK_UNTIMED) : {}}]
foreach check {-unconstrained_endpoints -loops -generated_clocks -multiple_clock} {
  set output [file rootname $env(CHECK_REPORT)][string map {- _} $check].txt
  check_setup -verbose $check > $output
  set found [open $output]
  set text [read $found]
  close $found
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\[(WARNING|INFO) } $line]} {
      continue
    }
    if {[regexp {^Warning: There (is|are) \d+ } $line]} {
      if {$check ne "-unconstrained_endpoints"} {
        fail "check_setup $check: $line (list in $output)"
      }
      continue
    }
    if {$check ne "-unconstrained_endpoints" || ![regexp {^  (\S+)$} $line -> endpoint]} {
      fail "check_setup $check: unparsed line '$line'"
      continue
    }
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} {
      set object [get_ports -quiet $endpoint]
    }
    if {[llength $object] && ![catch {find_timing_paths -to $object -path_delay max} paths] && [llength $paths]} {
      continue
    }
    set expected 0
    foreach pattern $untimed {
      if {[string match $pattern $endpoint]} {
        set expected 1
      }
    }
    if {!$expected} {
      fail "unconstrained endpoint $endpoint"
    }
  }
}

if {$failures} {
  say "FAIL $tag: $failures problems"
  close $report
  exit 1
}
say "PASS $tag: $port_delays port delays, every object matched, every endpoint constrained or untimed by the specification ([llength $untimed] patterns)"
close $report
