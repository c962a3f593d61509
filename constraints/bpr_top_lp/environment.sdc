# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the library's fanout limit, clock nets included
set_max_fanout 8 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
