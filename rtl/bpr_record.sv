module bpr_record
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mom_start,
  input  tag_t         mom_tag,
  input  logic         mom_valid,
  input  logic [19:0]  mom_charge,
  input  logic [23:0]  mom_m1,
  input  logic [27:0]  mom_m2,
  input  logic [3:0]   mom_peak,
  input  logic [15:0]  mom_peak_val,
  input  logic [4:0]   mom_width,
  input  logic         ev_tap_sat,
  input  logic         ev_host_write,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  // window events, restarted by the first turn start of a window
  logic window_start;
  logic tap_sat_seen;
  logic host_write_seen;
  logic tap_sat_now;
  logic host_write_now;

  assign window_start = mom_start & mom_tag.turn_start & mom_tag.acc_first;
  assign tap_sat_now = (tap_sat_seen & ~window_start) | ev_tap_sat;
  assign host_write_now = (host_write_seen & ~window_start) | ev_host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sat_seen <= 1'b0;
      host_write_seen <= 1'b0;
    end else begin
      tap_sat_seen <= tap_sat_now;
      host_write_seen <= host_write_now;
    end
  end

  // two beats
  logic [3:0]  flags;
  logic [63:0] beat0;
  logic [63:0] beat1;

  always_comb begin
    flags = '0;
    flags[FLAG_SLIP] = mom_tag.slip;
    flags[FLAG_TAP_SAT] = tap_sat_now;
    flags[FLAG_HOST_WRITE] = host_write_now;
  end

  assign beat0 = {mom_tag.slot, mom_tag.win_seq, mom_peak, mom_width, flags, mom_charge, mom_peak_val};
  assign beat1 = {mom_m1, mom_m2, mom_tag.turn};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= mom_valid;
      if (mom_valid) begin
        rec_data <= {beat0, beat1};
      end
    end
  end

endmodule
