set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode capture
# test_mode = 1 hands each clock gate to its controller's two-pulse logic. test_dom is left free, so both domains are timed.
set_case_analysis 1 [get_ports test_mode]
# scan_en = 0 makes every scan flop take its functional data.
set_case_analysis 0 [get_ports scan_en]
# tclk is held outside shift. Its only loads there are the controllers' select flops, whose paths shift times.
set_case_analysis 0 [get_ports tclk]
source $constraints/select.sdc
# sel_q has sampled scan_en = 0, so the clock muxes pass the gated functional clocks.
set_case_analysis 0 $select_pins

source $constraints/environment.sdc
source $constraints/interfaces.sdc
source $constraints/reset.sdc
source $constraints/crossings.sdc
source $constraints/static_scan.sdc
