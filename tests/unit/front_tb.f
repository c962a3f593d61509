rtl/bpr_pkg.sv
rtl/bpr_slot_counter.sv
rtl/bpr_window_seq.sv
rtl/bpr_front.sv
tests/unit/front_tb.sv
