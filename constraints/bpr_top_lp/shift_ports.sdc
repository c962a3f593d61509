# scan ports and test_dom
set test_clock [at_mean_arrival tclk]
set test_inputs [get_ports {scan_in[*] test_dom}]
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_input_delay {*}$test_clock -max 16.0 $test_inputs
set_output_delay {*}$test_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -max 16.0 [get_ports {scan_out[*]}]

# functional ports, which the tester drives and strobes on tclk in shift
set functional_inputs [get_ports {adc_data[*] adc_rev m_axis_tready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$test_clock -min 0.0 $functional_inputs
set_input_delay {*}$test_clock -max 16.0 $functional_inputs
set functional_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast reg_ack reg_rdata[*]}]
set_output_delay {*}$test_clock -min 0.0 $functional_outputs
set_output_delay {*}$test_clock -max 16.0 $functional_outputs
