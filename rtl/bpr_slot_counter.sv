module bpr_slot_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_rev,
  output logic [10:0] cyc,
  output logic        tap_read,
  output logic        resync,
  output logic        ev_slip,
  output logic        turn_start
);

  logic        locked;
  logic        wrap_due;
  logic [10:0] cyc_next;

  // marker decode, a half-cycle path from the falling-edge capture flop
  assign wrap_due = &cyc;
  assign cyc_next = capture_rev ? 11'd0 : cyc + 11'd1;

  // reset to the last cycle of a turn, so that the first counted cycle is slot 0 phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      cyc <= '1;
      tap_read <= 1'b0;
      resync <= 1'b0;
      ev_slip <= 1'b0;
      turn_start <= 1'b0;
    end else begin
      locked <= locked | capture_rev;
      cyc <= cyc_next;
      tap_read <= (cyc_next[1:0] == 2'd0);
      resync <= capture_rev & !wrap_due;
      ev_slip <= locked & (capture_rev != wrap_due);
      turn_start <= capture_rev | (locked & wrap_due);
    end
  end

  resync_reads_slot_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    resync |-> tap_read && cyc == 11'd0
  );

  turn_starts_at_slot_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    turn_start |-> cyc == 11'd0
  );

endmodule
