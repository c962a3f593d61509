// the moment unit's probe width: 1,024 bits unless a proof defines another
`ifndef MOM_PROBE_W
`define MOM_PROBE_W 1024
`endif
module feed_moments_miter_lp
  import bpr_pkg::*;
(
  input logic clk, input logic rst_n,
  input logic y_valid_early, input tag_t y_tag_early, input logic y_valid, input logic [47:0] y_bins, input tag_t y_tag,
  input logic [3:0] col_sum_valid, input logic [3:0][63:0] col_sum_bins
);
  logic ms_a, mv_a, ms_b, mv_b; tag_t mt_a, mt_b; logic [1:0] mg_a, mg_b; logic [63:0] sums_a, sums_b;
  logic [511:0] fp_a, fp_b;
  logic [`MOM_PROBE_W-1:0] mp_a, mp_b;
  feed_lp_a a_feed (.clk, .rst_n, .scan_en(1'b0), .y_valid_early, .y_tag_early, .y_valid, .y_bins, .y_tag,
    .col_rd_en(), .col_rd_addr(), .col_rd_par(), .col_y_valid(), .col_y_bins(), .col_acc_first(), .col_acc_last(),
    .col_sum_valid, .col_sum_bins, .mom_start(ms_a), .mom_tag(mt_a), .mom_valid(mv_a), .mom_group(mg_a), .mom_sums(sums_a), .probe(fp_a));
  `FEED_B b_feed (.clk, .rst_n, .scan_en(1'b0), .y_valid_early, .y_tag_early, .y_valid, .y_bins, .y_tag,
    .col_rd_en(), .col_rd_addr(), .col_rd_par(), .col_y_valid(), .col_y_bins(), .col_acc_first(), .col_acc_last(),
    .col_sum_valid, .col_sum_bins, .mom_start(ms_b), .mom_tag(mt_b), .mom_valid(mv_b), .mom_group(mg_b), .mom_sums(sums_b), .probe(fp_b));
  mom_lp_p a_mom (.clk, .rst_n, .scan_en(1'b0), .in_start(ms_a), .in_tag(mt_a), .in_valid(mv_a), .in_group(mg_a), .in_sums(sums_a),
    .out_start(), .out_tag(), .out_valid(), .out_charge(), .out_m1(), .out_m2(), .out_peak(), .out_peak_val(), .out_width(), .probe(mp_a));
  mom_lp_p b_mom (.clk, .rst_n, .scan_en(1'b0), .in_start(ms_b), .in_tag(mt_b), .in_valid(mv_b), .in_group(mg_b), .in_sums(sums_b),
    .out_start(), .out_tag(), .out_valid(), .out_charge(), .out_m1(), .out_m2(), .out_peak(), .out_peak_val(), .out_width(), .probe(mp_b));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
    assert (fp_a == fp_b);
    assert (mp_a == mp_b);
  end
endmodule
