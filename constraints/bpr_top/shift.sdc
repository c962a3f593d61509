set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# test clock
create_clock -name tclk -period 40.0 [get_ports tclk]
set_clock_uncertainty -setup 1.0 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# mode shift
# test_mode = 1 and a selected tclk drive both trees from tclk. sclk and cclk still clock the controllers' own flops.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 makes every scan flop take its scan data.
set_case_analysis 1 [get_ports scan_en]
source $constraints/select.sdc
# sel_q has sampled scan_en = 1, so the clock muxes pass tclk.
set_case_analysis 1 $select_pins

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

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

source $constraints/reset.sdc

# tclk is asynchronous to sclk and cclk. Its only paths into them end at the controllers' two-flop synchronizers of
# the test_dom flop, so hold is void and setup is bounded to one sclk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks {sclk cclk}]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks {sclk cclk}]
