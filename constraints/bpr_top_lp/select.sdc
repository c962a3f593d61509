# the clock controllers' select flops, which sample scan_en on the falling edge of tclk
set select_pins {}
foreach flop [get_cells -hierarchical *u_occ_*sel_q*] {
  lappend select_pins [get_pins -of_objects $flop -filter "lib_pin_name == Q"]
}
