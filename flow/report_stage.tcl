# worst setup and hold slack per corner, and the worst paths of each
proc report_stage_timing {file_name} {
  set report [open $file_name w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {side word} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      foreach path $paths {
        if {[get_property $path slack] < $worst} {
          set worst [get_property $path slack]
        }
      }
      puts $report "$scene $word worst_slack [format %.3f $worst]"
    }
  }
  puts $report "setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
  puts $report "hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]"
  close $report
  set base [file rootname $file_name]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${base}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${base}_hold_paths.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > ${base}_limits.rpt
}
