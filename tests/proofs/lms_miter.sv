module lms_miter
  import bpr_pkg::*;
(
  input logic clk, input logic rst_n, input logic sum_valid, input tag_t sum_tag, input ctrl_t sum_ctrl,
  input logic [3:0] sum_negative, input logic [3:0] sum_nonzero, input logic [NTAPS+2:0] window_negative,
  input logic [NTAPS+2:0] window_nonzero, input logic [63:0] slot_taps
);
  logic a_v, b_v, a_s, b_s; logic [8:0] a_slot, b_slot; logic [63:0] a_t, b_t;
  logic [1023:0] a_p, b_p;
  lms_a a (.clk, .rst_n, .scan_en(1'b0), .sum_valid, .sum_tag, .sum_ctrl, .sum_negative, .sum_nonzero, .window_negative,
    .window_nonzero, .slot_taps, .update_valid(a_v), .update_slot(a_slot), .update_taps(a_t), .update_saturated(a_s),
    .probe(a_p));
  `LMS_B b (.clk, .rst_n, .scan_en(1'b0), .sum_valid, .sum_tag, .sum_ctrl, .sum_negative, .sum_nonzero, .window_negative,
    .window_nonzero, .slot_taps, .update_valid(b_v), .update_slot(b_slot), .update_taps(b_t), .update_saturated(b_s),
    .probe(b_p));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
    assert ({a_v, a_slot, a_t, a_s} == {b_v, b_slot, b_t, b_s});
    assert (a_p == b_p);
  end
endmodule
