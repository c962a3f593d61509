set mode $env(MEASURE_MODE)
set corner $env(MEASURE_CORNER)
set tag "$mode $corner"
set report [open $env(MEASURE_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "FAIL flat timing $::tag: $message"
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

foreach name {MEASURE_TOP MEASURE_LIBERTY MEASURE_NETLISTS MEASURE_PARASITICS MEASURE_SDC MEASURE_BLOCKS MEASURE_PATHS} {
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

# the checks that sign-off makes
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set failed 0

# worst slack per capture clock
set overall [dict create max - min -]
say [format "%-8s %-5s %-6s %10s %10s  %s" mode corner clock setup_ns hold_ns verdict]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [dict create max - min -]
  set where [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
        dict set where $side "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
      if {[dict get $overall $side] eq "-" || $slack < [dict get $overall $side]} {
        dict set overall $side $slack
      }
    }
  }
  set verdict PASS
  foreach side {max min} {
    set slack [dict get $worst $side]
    if {$slack ne "-"} {
      dict set worst $side [format %.3f $slack]
      if {$slack < 0} {
        set verdict FAIL
      }
    }
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  say [format "%-8s %-5s %-6s %10s %10s  %s" $mode $corner $clock [dict get $worst max] [dict get $worst min] $verdict]
  foreach {side word} {max setup min hold} {
    if {[dict exists $where $side]} {
      say "  $word [dict get $where $side]"
    }
  }
  # port delays of the constraints count from this mean, which the columns' flops move
  if {[llength [info commands mean_clock_arrival]]} {
    say [format "  mean register arrival %.3f ns" [mean_clock_arrival $clock]]
  }
}

# the top's own sign-off figures for this mode and corner, which time each column by its Liberty view
set reference [expr {[info exists env(MEASURE_REFERENCE)] ? $env(MEASURE_REFERENCE) : ""}]
if {[file isfile $reference]} {
  set channel [open $reference]
  set figures [read $channel]
  close $channel
  set compared {}
  foreach {side word} {max setup min hold} {
    set flat [dict get $overall $side]
    if {$flat ne "-" && [regexp "\"${word}_slack_${mode}_${corner}\[^\"\]*_ns\": (\[-0-9.eE\]+)" $figures -> signed]} {
      lappend compared [format "%s flat %.3f ns, sign-off %.3f ns, difference %+.3f ns" $word $flat $signed [expr {$flat - $signed}]]
    }
  }
  say "against the top's sign-off ($reference): [expr {[llength $compared] ? [join $compared {; }] : "no figures for $tag"}]"
} else {
  say "against the top's sign-off: no report at '$reference'"
}

# start and end points by level: the top, or the column instance that holds them
set blocks $env(MEASURE_BLOCKS)
proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::blocks && [string first / $name] > 0 ? $head : "top"}]
}
set starts [dict create]
foreach pin [concat [all_registers -clock_pins] [all_inputs]] {
  dict lappend starts [level_of [get_full_name $pin]] $pin
}
set ends [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict lappend ends [level_of [get_full_name $pin]] $pin
}
proc points_of {points levels} {
  set found {}
  foreach level $levels {
    if {[dict exists $points $level]} {
      lappend found {*}[dict get $points $level]
    }
  }
  return $found
}

# searches across the boundary: into a column, out of one, and from one column to another
set searches [list into top $blocks out $blocks top]
foreach block $blocks {
  lappend searches between $block [lsearch -all -inline -not -exact $blocks $block]
}

proc object_of {name} {
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}

# worst paths that cross the boundary
set path_count 3
set paths_file [open $env(MEASURE_PATHS) w]
say "worst paths across the column boundary"
foreach {side word} {max setup min hold} {
  set found [dict create]
  foreach {direction from to} $searches {
    set from_points [points_of $starts $from]
    set to_points [points_of $ends $to]
    if {![llength $from_points] || ![llength $to_points]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $side -from $from_points -to $to_points \
        -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      dict lappend found $direction [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach direction {into out between} {
    if {![dict exists $found $direction]} {
      say [format "  %-7s %-5s none" $direction $word]
      continue
    }
    foreach entry [lrange [lsort -real -index 0 [dict get $found $direction]] 0 [expr {$path_count - 1}]] {
      lassign $entry slack start end
      set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
      say [format "  %-7s %-5s %8.3f  %s -> %s  %s" $direction $word $slack $start $end $verdict]
      with_output_to_variable text {report_checks -path_delay $side -from [object_of $start] -to [object_of $end] \
        -format full_clock_expanded -digits 3}
      puts $paths_file "== $direction $word $mode $corner"
      puts $paths_file $text
    }
  }
}
close $paths_file

if {$failed} {
  say "FAIL flat timing $tag: negative slack"
  close $report
  exit 1
}
say "PASS flat timing $tag"
close $report
