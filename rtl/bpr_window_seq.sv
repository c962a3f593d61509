module bpr_window_seq
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        turn_start,
  input  logic        slip_event,
  input  ctrl_t       ctrl,
  output logic        win_open,
  output logic        acc_first,
  output logic        acc_last,
  output logic [5:0]  win_seq,
  output logic [11:0] turn,
  output logic        slip,
  output ctrl_t       window_ctrl
);

  logic [3:0] turn_index;
  logic [3:0] turn_index_next;
  logic       window_opens;
  logic       window_goes_on;

  assign turn_index_next = turn_index + 4'd1;
  assign window_opens = ctrl.run & (!win_open | acc_last);
  assign window_goes_on = ctrl.run & win_open & !acc_last;

  // win_seq resets to all ones, so that the first window is number 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      win_seq <= '1;
      turn <= '0;
      slip <= 1'b0;
      turn_index <= '0;
      window_ctrl.run <= 1'b0;
      window_ctrl.lms_en <= 1'b0;
      window_ctrl.mu <= '0;
      window_ctrl.win_len_m1 <= '0;
      window_ctrl.out_shift <= '0;
      window_ctrl.guard <= GUARD_RESET;
    end else if (turn_start) begin
      turn <= turn + 12'd1;

      // per-turn fields
      window_ctrl.run <= ctrl.run;
      window_ctrl.lms_en <= ctrl.lms_en;
      window_ctrl.mu <= ctrl.mu;
      window_ctrl.guard <= ctrl.guard;

      // window boundary
      if (window_opens) begin
        win_open <= 1'b1;
        acc_first <= 1'b1;
        acc_last <= (ctrl.win_len_m1 == 4'd0);
        win_seq <= win_seq + 6'd1;
        slip <= slip_event;
        turn_index <= '0;
        window_ctrl.win_len_m1 <= ctrl.win_len_m1;
        window_ctrl.out_shift <= ctrl.out_shift;
      end else if (window_goes_on) begin
        acc_first <= 1'b0;
        acc_last <= (turn_index_next == window_ctrl.win_len_m1);
        slip <= slip | slip_event;
        turn_index <= turn_index_next;
      end else begin
        win_open <= 1'b0;
        acc_first <= 1'b0;
        acc_last <= 1'b0;
        slip <= 1'b0;
        turn_index <= '0;
      end
    end
  end

endmodule
