source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the library's fanout limit, clock nets included
set_max_fanout 8 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# partition budgets
# Every port is a flop on both sides of the boundary. The top's share of the cycle is 5.0 ns and the column's 2.5 ns.
set boundary [at_mean_arrival $boundary_clock]
set boundary_inputs [get_ports {rst_n scan_in rd_en rd_addr[*] rd_par y_valid y_bins[*] acc_first acc_last}]
set_input_delay {*}$boundary -min 0.0 $boundary_inputs
set_input_delay {*}$boundary -max 5.0 $boundary_inputs
set boundary_outputs [get_ports {scan_out sum_valid sum_bins[*]}]
set_output_delay {*}$boundary -min 0.0 $boundary_outputs
set_output_delay {*}$boundary -max 5.0 $boundary_outputs
