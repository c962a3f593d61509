# functional clocks on their ports
create_clock -name sclk -period 7.5 [get_ports sclk]
create_clock -name cclk -period 10.0 [get_ports cclk]

# uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks sclk]
set_clock_uncertainty -setup 0.30 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks {sclk cclk}]
