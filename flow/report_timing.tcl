# placed timing at the slow corner: 5% on-chip variation, worst paths by clock and by unit
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set report [open $build_dir/timing_placed.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  foreach path $paths {
    puts $report "clock $name worst_setup_slack [format %.3f [get_property $path slack]] endpoint [get_full_name [get_property $path endpoint]]"
  }
}
puts $report "wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns [format %.3f [sta::worst_slack -min]]"

# worst endpoint of each unit, by its instance prefix
set units {}
foreach path [find_timing_paths -sort_by_slack -group_path_count 5000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint "./"] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list [get_property $path slack] $endpoint [get_full_name [get_property $path startpoint]]]
  }
}
dict for {unit entry} $units {
  lassign $entry slack endpoint startpoint
  puts $report "unit $unit worst_setup_slack [format %.3f $slack] from $startpoint to $endpoint"
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/timing_placed_paths.rpt
