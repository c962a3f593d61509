# scan_in is held by the tester outside shift, and scan_en = 0 leaves the scan flops deaf to it.
# It gets the bound of an asynchronous input, since its setup pins on the chain heads are still checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
