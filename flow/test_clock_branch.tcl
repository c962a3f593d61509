# The controllers' test_dom flops take a port on tclk straight from the pin, some 1.4 ns ahead of the registers
# that the trees carry tclk to in shift. Two delay cells on each of their clock pins bring them within the port
# registers' window.
set delayed 0
foreach flop [get_cells -quiet *u_occ_*dom_q*] {
  set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  set flop_name [regsub -all {[^A-Za-z0-9]} [get_full_name $flop] _]
  foreach step {1 2} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_full_name $clock_pin] \
      -buffer_name ${flop_name}_clock_delay$step -net_name ${flop_name}_clock$step
  }
  incr delayed
}
puts "test clock: $delayed test_dom flops delayed"

# In shift tclk drives both trees through the controllers' muxes, and the cclk tree, 0.5 ns shorter than the sclk
# tree, then launches the readout ports ahead of the port registers' mean arrival, which breaks their hold. A delay
# cell on the tclk input of the cclk controller's mux evens the two trees out in shift and leaves func as it is.
set mux [get_cells u_occ_cclk.u_mux.u_cell]
unset_dont_touch $mux
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_full_name [get_pins -of_objects $mux -filter "lib_pin_name == A1"]] \
  -buffer_name cclk_shift_delay -net_name cclk_shift_delayed
set_dont_touch $mux
puts "test clock: tclk into the cclk tree delayed"
