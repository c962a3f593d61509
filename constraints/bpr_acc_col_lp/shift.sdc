set constraints [file dirname [info script]]

# clock: the column's clk carries tclk in shift
create_clock -name tclk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.0 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# mode shift
# scan_en = 1 makes every scan flop take its scan data.
set_case_analysis 1 [get_ports scan_en]

source $constraints/shift_ports.sdc
