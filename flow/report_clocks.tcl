# insertion delay and skew per clock and corner, SRAM and column clock pins included with their own tree delay;
# once with the 5% derates of the constraints and once without, which is the spread of arrival itself
proc report_clock_tree_figures {file_name} {
  set report [open $file_name w]
  foreach {label early late} {derated 0.95 1.05 nominal 1.0 1.0} {
    set_timing_derate -early $early
    set_timing_derate -late $late
    foreach scene {slow fast} {
      foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        with_output_to_variable text {report_clock_latency -clocks $clock_name -scenes $scene -include_internal_latency -digits 3}
        puts $report "== $clock_name $scene $label"
        puts $report [string trim $text]
      }
    }
  }
  close $report
}
