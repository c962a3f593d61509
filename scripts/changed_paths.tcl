# The worst setup and hold path through each net that a metal-only change routed, in one mode at one corner, on the
# top linked flat with its columns: start, end and slack; a negative slack or a listed net that the netlist lacks fails.
# A net that no timed path crosses (a tie net, a spare's open output) is listed as untimed.
#   MEASURE_* as flat timing takes them, MEASURE_NETS (one net a line)
set mode $env(MEASURE_MODE)
set corner $env(MEASURE_CORNER)
set tag "$mode $corner"
set report [open $env(MEASURE_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "FAIL changed paths $::tag: $message"
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

foreach name {MEASURE_TOP MEASURE_LIBERTY MEASURE_NETLISTS MEASURE_PARASITICS MEASURE_SDC MEASURE_NETS} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    stop "setting $name is empty"
  }
}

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
read_parasitics

proc worst {net side} {
  set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set nets_file [open [input_file $env(MEASURE_NETS)]]
set names [lsearch -all -inline -not [split [read $nets_file] "\n"] ""]
close $nets_file
set failed 0
set timed 0
foreach name $names {
  set net [get_nets -quiet [string map {\\ ""} $name]]
  if {![llength $net]} {
    stop "no net $name in the netlist"
  }
  set line "net [get_full_name $net]"
  set any 0
  foreach {side word} {max setup min hold} {
    set found [worst $net $side]
    if {$found eq ""} {
      append line " $word untimed"
      continue
    }
    lassign $found slack start end
    set any 1
    append line [format " %s %+.3f from %s to %s" $word $slack $start $end]
    if {$slack < 0} {
      incr failed
    }
  }
  incr timed $any
  say $line
}
if {$failed} {
  stop "$failed negative slacks through the listed nets"
}
say "PASS changed paths $tag: [llength $names] nets, $timed with timed paths, none negative"
close $report
