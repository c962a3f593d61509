# clock, period and derates
create_clock -name sclk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay -clock sclk -min 0.0 [get_ports {rst_n scan_en enable data_in}]
set_input_delay -clock sclk -max 2.0 [get_ports {rst_n scan_en enable data_in}]
set_output_delay -clock sclk -min 0.0 [get_ports data_out]
set_output_delay -clock sclk -max 2.0 [get_ports data_out]
