module front_miter
  import bpr_pkg::*;
(
  input logic clk, input logic rst_n, input logic [31:0] adc_data, input logic adc_rev, input ctrl_t ctrl
);
  logic a_tr, b_tr, a_rs, b_rs, a_sl, b_sl; logic [8:0] a_ts, b_ts; logic [31:0] a_d, b_d; tag_t a_t, b_t;
  ctrl_t a_c, b_c; logic [11:0] a_n, b_n;
  bpr_front a (.clk, .rst_n, .adc_data, .adc_rev, .ctrl, .tap_read(a_tr), .tap_read_slot(a_ts), .smp_data(a_d),
    .smp_tag(a_t), .smp_ctrl(a_c), .resync(a_rs), .ev_slip(a_sl), .turn_count(a_n));
  front_m b (.clk, .rst_n, .adc_data, .adc_rev, .ctrl, .tap_read(b_tr), .tap_read_slot(b_ts), .smp_data(b_d),
    .smp_tag(b_t), .smp_ctrl(b_c), .resync(b_rs), .ev_slip(b_sl), .turn_count(b_n));
  ctrl_t a_cm, b_cm;
  always_comb begin
    a_cm = a_c; b_cm = b_c; a_cm.lms_en = 1'b0; b_cm.lms_en = 1'b0;
  end
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
    assert ({a_tr, a_ts, a_d, a_t, a_cm, a_rs, a_sl, a_n} == {b_tr, b_ts, b_d, b_t, b_cm, b_rs, b_sl, b_n});
    // strengthening invariants
    assert (a.u_counter.locked == b.u_counter.locked);
    assert (a.u_counter.cyc == b.u_counter.cyc);
    assert (a.u_window.turn_index == b.u_window.turn_index);
    assert (a.capture_rev == b.capture_rev && a.capture_data == b.capture_data && a.retime_data == b.retime_data);
    assert (a.align_data == b.align_data && a.align_cyc == b.align_cyc && a.align_turn_start == b.align_turn_start && a.align_slip == b.align_slip);
    assert (a.u_counter.tap_read == b.u_counter.tap_read && a.u_counter.turn_start == b.u_counter.turn_start);
    assert ((b_c.lms_en == (a_c.lms_en ^ ~a_t.phase[0])) || (a_c.mu == 3'd0 && b_c.lms_en == (a_c.lms_en ^ a_t.phase[0])));
    assert (!a.u_counter.turn_start || a.u_counter.cyc == 11'd0);
    assert (!a.align_turn_start || a.align_cyc == 11'd0);
    assert (a.u_counter.cyc == a.align_cyc + 11'd1 || a.u_counter.turn_start || (a.u_counter.cyc == '1 && a.align_cyc == '1 && a.smp_cyc == '1 && a_c.mu == 3'd0));
    assert (a.align_cyc == a.smp_cyc + 11'd1 || a.align_turn_start || (a.align_cyc == '1 && a.smp_cyc == '1 && a_c.mu == 3'd0));
    assert (a.smp_cyc == b.smp_cyc && a.smp_turn_start == b.smp_turn_start);
`ifndef ANY_PHASE
    // read at phase 3 with mu set
    if (a_t.phase == 2'd3 && a_c.mu != 3'd0) assert (a_c.lms_en == b_c.lms_en);
`else
    // bad twin: read at any phase
    if (a_c.mu != 3'd0) assert (a_c.lms_en == b_c.lms_en);
`endif
  end
endmodule
