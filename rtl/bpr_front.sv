module bpr_front
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] adc_data,
  input  logic        adc_rev,
  input  ctrl_t       ctrl,
  output logic        tap_read,
  output logic [8:0]  tap_read_slot,
  output logic [31:0] smp_data,
  output tag_t        smp_tag,
  output ctrl_t       smp_ctrl,
  output logic        resync,
  output logic        ev_slip,
  output logic [11:0] turn_count
);

  logic [31:0] capture_data;
  logic        capture_rev;
  logic [31:0] retime_data;
  logic [10:0] retime_cyc;
  logic        retime_turn_start;
  logic [31:0] align_data;
  logic [10:0] align_cyc;
  logic        align_turn_start;
  logic        align_slip;
  logic [10:0] smp_cyc;
  logic        smp_turn_start;
  logic        win_open;
  logic        acc_first;
  logic        acc_last;
  logic [5:0]  win_seq;
  logic [11:0] turn;
  logic        slip;

  // adc capture on the falling edge of the tree
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_rev <= 1'b0;
    end else begin
      capture_data <= adc_data;
      capture_rev <= adc_rev;
    end
  end

  // retime stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retime_data <= '0;
    end else begin
      retime_data <= capture_data;
    end
  end

  bpr_slot_counter u_counter (
    .clk(clk),
    .rst_n(rst_n),
    .capture_rev(capture_rev),
    .cyc(retime_cyc),
    .tap_read(tap_read),
    .resync(resync),
    .ev_slip(ev_slip),
    .turn_start(retime_turn_start)
  );

  assign tap_read_slot = retime_cyc[10:2];

  // align stage, while the tap bank reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_data <= '0;
      align_cyc <= '1;
      align_turn_start <= 1'b0;
      align_slip <= 1'b0;
    end else begin
      align_data <= retime_data;
      align_cyc <= retime_cyc;
      align_turn_start <= retime_turn_start;
      align_slip <= ev_slip;
    end
  end

  // presented stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_cyc <= '1;
      smp_turn_start <= 1'b0;
    end else begin
      smp_data <= align_data;
      smp_cyc <= align_cyc;
      smp_turn_start <= align_turn_start;
    end
  end

  bpr_window_seq u_window (
    .clk(clk),
    .rst_n(rst_n),
    .turn_start(align_turn_start),
    .slip_event(align_slip),
    .ctrl(ctrl),
    .win_open(win_open),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .win_seq(win_seq),
    .turn(turn),
    .slip(slip),
    .window_ctrl(smp_ctrl)
  );

  assign smp_tag.slot = smp_cyc[10:2];
  assign smp_tag.phase = smp_cyc[1:0];
  assign smp_tag.turn_start = smp_turn_start;
  assign smp_tag.win_open = win_open;
  assign smp_tag.acc_first = acc_first;
  assign smp_tag.acc_last = acc_last;
  assign smp_tag.win_seq = win_seq;
  assign smp_tag.turn = turn;
  assign smp_tag.slip = slip;
  assign turn_count = turn;

endmodule
