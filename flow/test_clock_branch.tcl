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

# The tclk input of each controller's mux takes tclk straight from the port buffer, with no delay cell. The select
# flops change the mux select after a falling tclk edge, and the mux's tclk input must be low by then, or the last
# shift pulse is cut short (run r16). The cclk tree is then earlier than the sclk tree in shift, and the readout and
# register-port outputs still meet hold there.
