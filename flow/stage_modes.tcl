# Shift paths from Q to SCD need hold repair on the same tree, so scan_en is left free in the layout stages;
# the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# cells that repair and the tree must not add: IHP's decap cells break M1.b, the others are for test and hold logic
set repair_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1}

# Once the tree stands, the shift mode is timed beside the functional one. In shift both trees run on tclk, so the
# paths between the sclk and cclk domains and the ports on tclk get hold checks that the functional mode voids.
proc add_shift_mode {} {
  set constraints [file dirname $::env(SDC_FILE)]
  read_sdc -mode shift [file join $constraints shift.sdc]
  set_mode shift
  set_propagated_clock [all_clocks]
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
  }
  # While read_sdc fills a mode, its clocks are still ideal, so the port budgets count from the tclk edge at the pin
  # and hold repair pads every input by the whole tree latency (run r15). The ports are read again on the propagated tree.
  source [file join $constraints shift_ports.sdc]
  set_mode func
}
