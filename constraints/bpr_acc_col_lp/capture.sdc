set constraints [file dirname [info script]]

# clock: the column's clk carries sclk in capture, through the top's clock gate
create_clock -name sclk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# mode capture
# scan_en = 0 makes every scan flop take its functional data.
set_case_analysis 0 [get_ports scan_en]

set boundary_clock sclk
source $constraints/boundary.sdc
