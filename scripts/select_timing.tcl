set mode $env(MEASURE_MODE)
set corner $env(MEASURE_CORNER)
set context $env(SELECT_CONTEXT)
set tag "$context $corner"
set report [open $env(MEASURE_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "FAIL select timing $::tag: $message"
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

foreach name {MEASURE_TOP MEASURE_LIBERTY MEASURE_NETLISTS MEASURE_PARASITICS MEASURE_SDC SELECT_CONTEXT SELECT_TEST_CLOCK
              SELECT_FUNCTIONAL_CLOCKS SELECT_CAPTURE_TCLK_CYCLES SELECT_CAPTURE_PULSES SELECT_SCAN_ENABLE SELECT_SCAN_ENABLE_DELAY} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    stop "setting $name is empty"
  }
}
if {$context ni {func shift capture switch}} {
  stop "unknown context $context"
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

# input pins that one clock port reaches through buffers, inverters, gates and muxes, up to the clock pins of
# registers and macros; the walk follows the netlist, so every mode finds the same pins
proc clock_reach {port_name} {
  set port [get_ports -quiet $port_name]
  if {![llength $port]} {
    stop "no clock port $port_name"
  }
  set seen [dict create]
  set drivers [list $port]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        if {[get_property $load is_register_clock]} {
          continue
        }
        foreach arc [get_timing_edges -from $load] {
          set output [get_property $arc to_pin]
          if {[get_property $output direction] eq "output" && [get_property $arc sense] in {positive_unate negative_unate}} {
            lappend drivers $output
          }
        }
      }
    }
  }
  return $seen
}


# the muxes of the gate's own clock whose functional input its output drives
proc fed_muxes {gate_name} {
  set gate [dict get $::gates $gate_name]
  set output [get_pins -of_objects [get_cells $gate_name] -filter "direction == output"]
  set fed {}
  foreach net [get_nets -of_objects $output] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      dict for {mux_name mux} $::muxes {
        if {[get_full_name $load] eq [dict get $mux functional] && [dict get $mux clock] eq [dict get $gate clock]} {
          lappend fed $mux_name
        }
      }
    }
  }
  return $fed
}

proc lib_name {pin} {
  return [get_property [get_property $pin liberty_port] name]
}

# clock muxes: cells at which the test clock and a functional clock arrive on two inputs; their other input selects.
# clock gates: the library's clock gates. Those on a functional clock's way ahead of the muxes, where tclk does not
# reach them, are the controllers' gates; those that tclk reaches too sit behind the muxes and are counted apart.
set test_port $env(SELECT_TEST_CLOCK)
set test_reach [clock_reach $test_port]
set muxes {}
set gates {}
set behind [dict create]
foreach port_name $env(SELECT_FUNCTIONAL_CLOCKS) {
  set reach [clock_reach $port_name]
  set found_muxes 0
  set ahead {}
  dict for {pin_name _} $reach {
    set pin [get_pins $pin_name]
    set instance [get_cells -of_objects $pin]
    set instance_name [get_full_name $instance]
    if {[get_property $instance is_clock_gate]} {
      if {[dict exists $test_reach $pin_name]} {
        dict set behind $instance_name $port_name
      } elseif {![dict exists $gates $instance_name]} {
        dict set gates $instance_name [dict create clock $port_name clock_pin $pin_name]
        lappend ahead $instance_name
      }
      continue
    }
    if {[dict exists $test_reach $pin_name]} {
      continue
    }
    set test_inputs {}
    set select_inputs {}
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      set input_name [get_full_name $input]
      if {$input_name eq $pin_name} {
        continue
      }
      if {[dict exists $test_reach $input_name]} {
        lappend test_inputs $input_name
      } else {
        lappend select_inputs $input_name
      }
    }
    if {![llength $test_inputs]} {
      continue
    }
    if {[llength $test_inputs] != 1 || [llength $select_inputs] != 1} {
      stop "clock mux $instance_name has [llength $test_inputs] test clock and [llength $select_inputs] select inputs"
    }
    dict set muxes $instance_name [dict create clock $port_name functional $pin_name test [lindex $test_inputs 0] \
      select [lindex $select_inputs 0] output [get_full_name [get_pins -of_objects $instance -filter "direction == output"]]]
    incr found_muxes
  }
  # each functional clock has its own controller: one gate, then one mux that tclk joins
  if {$found_muxes != 1 || [llength $ahead] < 1} {
    stop "clock $port_name passes [llength $ahead] clock gates and $found_muxes clock muxes, expected one of each"
  }
  # a second gate ahead of the mux clocks registers that tclk never reaches, so they do not shift
  if {[llength $ahead] > 1} {
    foreach gate_name $ahead {
      if {![llength [fed_muxes $gate_name]]} {
        stop "clock gate $gate_name is on the way of $port_name ahead of its clock mux, where $test_port does not reach\
          it, and feeds no clock mux's functional input"
      }
    }
  }
}
# a second query, by the library alone: every clock gate of the design must be on some functional clock's way
foreach instance [get_cells -hierarchical -filter "is_clock_gate == true"] {
  set instance_name [get_full_name $instance]
  if {![dict exists $gates $instance_name] && ![dict exists $behind $instance_name]} {
    stop "clock gate $instance_name is on no functional clock's way and is not reported"
  }
}
# each controller gate must feed one mux, its own clock's, at the mux's functional input, and has one enable; the
# enables of the gates behind the muxes are sign-off's gating checks
dict for {gate_name gate} $gates {
  set fed [fed_muxes $gate_name]
  if {[llength $fed] != 1} {
    stop "clock gate $gate_name feeds [llength $fed] clock muxes of [dict get $gate clock] at their functional input, expected one"
  }
  set enables [get_pins -of_objects [get_cells $gate_name] -filter "direction == input"]
  set enables [lsearch -all -inline -not -exact [lmap one $enables {get_full_name $one}] [dict get $gate clock_pin]]
  if {[llength $enables] != 1} {
    stop "clock gate $gate_name has [llength $enables] enable inputs"
  }
  dict set gates $gate_name enable [lindex $enables 0]
  dict set muxes [lindex $fed 0] gate $gate_name
}
dict for {mux_name mux} $muxes {
  if {![dict exists $mux gate]} {
    stop "clock mux $mux_name takes its functional input from no clock gate"
  }
}

say "select timing $tag: [dict size $muxes] clock muxes and [dict size $gates] clock gates found from the clock ports"
set behind_counts [dict create]
dict for {gate_name port_name} $behind {
  dict incr behind_counts $port_name
}
say "  [dict size $behind] clock gates behind the muxes[expr {[dict size $behind] ? " ([join [lmap {port_name count} \
  $behind_counts {set _ "$count on $port_name"}] {, }])" : ""}], counted apart; their enables are left to sign-off's gating checks"
dict for {mux_name mux} $muxes {
  say "  mux $mux_name: [dict get $mux clock] at [lib_name [get_pins [dict get $mux functional]]] from gate [dict get $mux gate],\
    $test_port at [lib_name [get_pins [dict get $mux test]]], select [lib_name [get_pins [dict get $mux select]]]"
}

# every loaded net has parasitics, so parasitics of another layout show here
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
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics, first at [lindex $bare 0]"
}

set failed 0
set failed_at {}
set rows 0
proc row {instance check margin required {note ""}} {
  set verdict [expr {$margin >= $required ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failed
    if {$instance ni $::failed_at} {
      lappend ::failed_at $instance
    }
  }
  incr ::rows
  say [format "  %-26s %-44s %9.3f %11.3f  %s%s" $instance $check $margin $required $verdict \
    [expr {$note eq "" ? "" : "  $note"}]]
}
proc header {} {
  say [format "  %-26s %-44s %9s %11s  %s" instance check margin_ns required_ns verdict]
}

# the value that the timer holds on a pin in this mode, or X where the pin moves
proc held {pin_name} {
  return [sta::pin_sim_logic_value [get_pins $pin_name]]
}

# a mux's select moves only between shift and capture, where test_mode is 1 and sel_q follows scan_en; in each mode
# itself the select is held, and a select that moves inside a mode fails
set held_select {func 0 shift 1 capture 0}
if {$context ne "switch"} {
  dict for {mux_name mux} $muxes {
    set value [held [dict get $mux select]]
    set expected [dict get $held_select $context]
    set passes [expr {$expected ? [dict get $mux test] : [dict get $mux functional]}]
    if {$value ne $expected} {
      say "  $mux_name: select [lib_name [get_pins [dict get $mux select]]] is $value in $context, expected $expected: FAIL"
      incr failed
    } else {
      say "  $mux_name: select held at $value in $context, passing [lib_name [get_pins $passes]]; no select edge to time"
    }
  }
}

# a gate's enable in func is held at 1, so the gate is open; in shift and capture the pulse flop drives it, and the
# gate's own setup and hold at its clock's rising edge time it over one period of that clock
proc gate_checks {} {
  header
  dict for {gate_name gate} $::gates {
    set enable [dict get $gate enable]
    set clock_name [dict get $gate clock]
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -to [get_pins $enable] -path_delay $delay]
      if {![llength $ends]} {
        say "  $gate_name: no timed path ends at the enable in $::context ($kind): FAIL"
        incr ::failed
        continue
      }
      set path_end [lindex $ends 0]
      set launch [get_name [get_property $path_end startpoint_clock]]
      set capture [get_name [get_property $path_end endpoint_clock]]
      if {$capture ne $clock_name} {
        say "  $gate_name: enable timed against $capture, expected $clock_name ($kind): FAIL"
        incr ::failed
        continue
      }
      set start [get_full_name [get_property $path_end startpoint]]
      row $gate_name "enable $kind at $clock_name rise, from $launch" [get_property $path_end slack] 0.0 "from $start"
    }
  }
}

if {$context eq "func"} {
  dict for {gate_name gate} $gates {
    set value [held [dict get $gate enable]]
    if {$value ne "1"} {
      say "  $gate_name: enable is $value in func, expected 1: FAIL"
      incr failed
    } else {
      say "  $gate_name: enable held at 1 in func, the gate open; no enable edge to time"
    }
  }
}
if {$context in {shift capture}} {
  gate_checks
}

# the switches between shift and capture: sel_q moves on a falling edge of tclk, and the select with it
if {$context eq "switch"} {
  set test_clock [get_clocks -quiet $test_port]
  if {![llength $test_clock]} {
    stop "no clock $test_port in the switch"
  }
  set test_period [get_property $test_clock period]
  set capture_cycles $env(SELECT_CAPTURE_TCLK_CYCLES)
  set pulses $env(SELECT_CAPTURE_PULSES)

  # the select registers: the registers whose outputs reach a select through logic alone; their held values go
  dict for {mux_name mux} $muxes {
    set sources {}
    set pins [list [get_pins [dict get $mux select]]]
    while {[llength $pins]} {
      set pins [lassign $pins pin]
      foreach net [get_nets -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set instance [get_cells -of_objects $driver]
          if {[get_property $instance is_sequential]} {
            lappend sources [get_full_name $driver]
          } else {
            lappend pins {*}[get_pins -of_objects $instance -filter "direction == input"]
          }
        }
      }
    }
    if {![llength $sources]} {
      stop "the select of $mux_name comes from no register"
    }
    foreach source $sources {
      catch {unset_case_analysis [get_pins $source]}
    }
    dict set muxes $mux_name sources $sources
  }

  # the edges at each input, and the margin that each pair needs: the two transitions must not overlap, so the
  # select's 50% point clears the clock's by half the sum of their transition times
  proc slew {pin_name edge} {
    return [get_property [get_pins $pin_name] slew_max_$edge]
  }
  dict for {mux_name mux} $muxes {
    set select [dict get $mux select]
    set test [dict get $mux test]
    if {[held $select] ne "X"} {
      stop "the select of $mux_name is still held at [held $select] in the switch"
    }
    set select_slew [expr {max([slew $select rise], [slew $select fall])}]
    dict set muxes $mux_name need_fall [expr {([slew $test fall] + $select_slew) / 2.0}]
    dict set muxes $mux_name need_rise [expr {([slew $test rise] + $select_slew) / 2.0}]
    dict set muxes $mux_name need_functional_rise [expr {([slew [dict get $mux functional] rise] + $select_slew) / 2.0}]
    dict set muxes $mux_name need_functional_fall [expr {([slew [dict get $mux functional] fall] + $select_slew) / 2.0}]
    # after the falling edge at the test input (hold) and before its next rise (setup); the select register launches
    # on a falling edge, so one cycle for setup and the launch edge itself for hold
    set_data_check -rise_from [get_pins $test] -to [get_pins $select] -setup 0.0
    set_data_check -fall_from [get_pins $test] -to [get_pins $select] -hold 0.0
    set_multicycle_path -setup 1 -to [get_pins $select]
    set_multicycle_path -hold -1 -to [get_pins $select]
  }

  # the select register samples scan_en, which the tester moves inside the high phase of tclk, at the falling edge
  set enable_port [get_ports -quiet $env(SELECT_SCAN_ENABLE)]
  if {![llength $enable_port]} {
    stop "no port $env(SELECT_SCAN_ENABLE)"
  }
  lassign $env(SELECT_SCAN_ENABLE_DELAY) enable_min enable_max
  catch {unset_case_analysis $enable_port}
  set_input_delay -clock $test_clock -min $enable_min $enable_port
  set_input_delay -clock $test_clock -max $enable_max $enable_port

  say "  the select moves on a falling edge of $test_port; the test input is low from that edge to the next rise,\
    [format %.1f [expr {$test_period / 2.0}]] ns later ($test_port [format %.1f $test_period] ns)"
  header
  dict for {mux_name mux} $muxes {
    set select [dict get $mux select]
    set test_lib [lib_name [get_pins [dict get $mux test]]]
    foreach {select_edge switch} {rise "into shift" fall "out of shift"} {
      foreach {delay kind reference expected need} [list max setup "before $test_lib rises" [expr {$test_period / 2.0}] \
          [dict get $mux need_rise] min hold "after $test_lib falls" 0.0 [dict get $mux need_fall]] {
        set ends [find_timing_paths -${select_edge}_to [get_pins $select] -path_delay $delay]
        if {![llength $ends]} {
          say "  $mux_name: no data check of the select $select_edge ($kind): FAIL"
          incr failed
          continue
        }
        set path_end [lindex $ends 0]
        set start [get_property $path_end startpoint]
        if {[get_full_name $start] ni [dict get $mux sources]} {
          say "  $mux_name: the select $select_edge starts at [get_full_name $start], no select register: FAIL"
          incr failed
          continue
        }
        # the timer must pair the launch edge with the edges meant: the next rise for setup, the same fall for hold
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set offset [expr {[get_property $path_end required] - $launch - $expected}]
        if {abs($offset) > $test_period / 4.0} {
          say "  $mux_name: the select $select_edge is checked [format %.3f $offset] ns from the edge meant ($kind): FAIL"
          incr failed
          continue
        }
        row $mux_name "select $select_edge ($switch) $reference" [get_property $path_end slack] \
          [format %.3f $need] "$kind, launched at [format %.3f $launch] ns"
      }
    }
  }

  # the select register's own input, against the falling edge that it samples on
  dict for {mux_name mux} $muxes {
    foreach source [dict get $mux sources] {
      set register [get_cells -of_objects [get_pins $source]]
      set register_name [get_full_name $register]
      foreach {delay kind} {max setup min hold} {
        set ends [find_timing_paths -from $enable_port -to $register -path_delay $delay]
        if {![llength $ends]} {
          say "  $register_name: no timed path from $env(SELECT_SCAN_ENABLE) ($kind): FAIL"
          incr failed
          continue
        }
        set path_end [lindex $ends 0]
        set pin [lib_name [get_property $path_end endpoint]]
        row $register_name "$env(SELECT_SCAN_ENABLE) $kind at $pin, $test_port fall" [get_property $path_end slack] 0.0 \
          "input delay $enable_min to $enable_max ns after $test_port rises"
      }
    }
  }

  # the functional input: the gate is closed at each switch. Out of shift, the first pulse rises at the gate only
  # after the pulse logic's register stages have each taken one functional edge after sel_q fell; into shift, the
  # last pulse of the capture fell before sel_q rose, which the test protocol holds off for its tclk cycles.
  proc stages_to {sources target limit} {
    set best [dict create]
    set queue {}
    foreach source $sources {
      lappend queue [list $source 0]
    }
    set fewest -1
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry pin_name count
      if {$count > $limit || ([dict exists $best $pin_name] && [dict get $best $pin_name] <= $count)} {
        continue
      }
      dict set best $pin_name $count
      foreach net [get_nets -quiet -of_objects [get_pins $pin_name]] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_full_name $load] eq $target} {
            if {$fewest < 0 || $count < $fewest} {
              set fewest $count
            }
            continue
          }
          if {[llength [get_property $load clocks]] || [get_property $load is_register_clock]} {
            continue
          }
          set instance [get_cells -of_objects $load]
          set step [get_property $instance is_sequential]
          foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            lappend queue [list [get_full_name $output] [expr {$count + $step}]]
          }
        }
      }
    }
    return $fewest
  }

  dict for {mux_name mux} $muxes {
    set select [dict get $mux select]
    set functional [dict get $mux functional]
    set gate [dict get $gates [dict get $mux gate]]
    set functional_clock [get_clocks [dict get $mux clock]]
    set period [get_property $functional_clock period]
    set stages [stages_to [dict get $mux sources] [dict get $gate enable] 8]
    if {$stages < 1} {
      stop "no register path from the select register of $mux_name to the enable of [dict get $mux gate]"
    }
    # the first stage of the pulse logic: the register that takes the select register's output through logic alone
    set first_clocks {}
    foreach source [dict get $mux sources] {
      foreach net [get_nets -of_objects [get_pins $source]] {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set instance [get_cells -of_objects $load]
          if {[get_property $instance is_sequential] && ![get_property $load is_register_clock]} {
            foreach clock_pin [get_pins -of_objects $instance] {
              if {[get_property $clock_pin is_register_clock]
                  && [lsearch -exact [lmap one [get_property $clock_pin clocks] {get_name $one}] [get_name $functional_clock]] >= 0} {
                lappend first_clocks $clock_pin
              }
            }
          }
        }
      }
    }
    if {![llength $first_clocks]} {
      stop "the select register of $mux_name feeds no register on [get_name $functional_clock]"
    }
    set first_late [tcl::mathfunc::max {*}[lmap pin $first_clocks {get_property $pin arrival_max_rise}]]
    set first_early [tcl::mathfunc::min {*}[lmap pin $first_clocks {get_property $pin arrival_min_rise}]]
    set source_pins [lmap source [dict get $mux sources] {get_pins $source}]
    set select_delay_late [expr {[get_property [get_pins $select] arrival_max_fall]
                                 - [tcl::mathfunc::max {*}[lmap pin $source_pins {get_property $pin arrival_max_fall}]]}]
    set select_delay_early [expr {[get_property [get_pins $select] arrival_min_rise]
                                  - [tcl::mathfunc::min {*}[lmap pin $source_pins {get_property $pin arrival_min_rise}]]}]
    set functional_rise [get_property [get_pins $functional] arrival_min_rise]
    set functional_fall [expr {[get_property [get_pins $functional] arrival_max_fall] - $period / 2.0}]
    # out of shift: sel_q falls at t; the first stage takes it at an edge no earlier than t, and the gate passes
    # the edge that many periods later
    set out_margin [expr {$stages * $period + $functional_rise - $first_late - $select_delay_late}]
    row $mux_name "select fall (out of shift) before [lib_name [get_pins $functional]] rises" $out_margin \
      [format %.3f [dict get $mux need_functional_rise]] \
      "[get_name $functional_clock] [format %.1f $period] ns: $stages stages, first pulse $stages periods after the first stage"
    # into shift: sel_q stayed 0 for the protocol's tclk cycles; the first stage took its fall within two periods,
    # one for the edge and one for a first stage that resolves to the old value, and the last of the capture's pulses
    # ended half a period after the gate passed its rise
    set last_fall [expr {2 * $period + ($stages + $pulses - 1) * $period + $period / 2.0 + $functional_fall - $first_early}]
    set in_margin [expr {$capture_cycles * $test_period + $select_delay_early - $last_fall}]
    row $mux_name "select rise (into shift) after [lib_name [get_pins $functional]] falls" $in_margin \
      [format %.3f [dict get $mux need_functional_fall]] \
      "$capture_cycles $test_port cycles low, $pulses pulses of [get_name $functional_clock]"
  }
}

if {$rows == 0 && $context in {shift capture switch}} {
  stop "no check was made"
}
if {$failed} {
  say "FAIL select timing $tag: $failed checks failed[expr {[llength $failed_at] ? " at [join $failed_at {, }]" : ""}]"
  close $report
  exit 1
}
say "PASS select timing $tag"
close $report
