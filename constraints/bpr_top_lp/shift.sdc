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

source $constraints/shift_ports.sdc

source $constraints/reset.sdc

# tclk is asynchronous to sclk and cclk. Its only paths into them end at the controllers' two-flop synchronizers of
# the test_dom flop, so hold is void and setup is bounded to one sclk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks {sclk cclk}]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks {sclk cclk}]
