module bpr_lms
  import bpr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sum_valid,
  input  tag_t              sum_tag,
  input  ctrl_t             sum_ctrl,
  input  logic [3:0]        sum_negative,
  input  logic [3:0]        sum_nonzero,
  input  logic [NTAPS+2:0]  window_negative,
  input  logic [NTAPS+2:0]  window_nonzero,
  input  logic [63:0]       slot_taps,

  output logic              update_valid,
  output logic [8:0]        update_slot,
  output logic [63:0]       update_taps,
  output logic              update_saturated
);

  localparam int HISTORY = NTAPS - 1;
  localparam logic signed [TAP_W+1:0] TAP_MAX = (TAP_W + 2)'(2 ** (TAP_W - 1) - 1);
  localparam logic signed [TAP_W+1:0] TAP_MIN = -(TAP_W + 2)'(2 ** (TAP_W - 1));

  // slot taps, held until the slot's last sums
  logic signed [TAP_W-1:0] taps [NTAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++)
        taps[k] <= '0;
    end else if (sum_valid && sum_tag.phase == 2'd0) begin
      for (int k = 0; k < NTAPS; k++)
        taps[k] <= slot_taps[TAP_W * k +: TAP_W];
    end
  end

  // sign-sign correlation of this cycle's four guard bins
  logic signed [3:0] correlation [NTAPS];

  always_comb begin
    logic       guarded;
    logic       active;
    logic       opposite;
    logic [2:0] positive;
    logic [2:0] negative;
    for (int k = 0; k < NTAPS; k++) begin
      positive = '0;
      negative = '0;
      for (int i = 0; i < 4; i++) begin
        guarded = sum_ctrl.guard[{sum_tag.phase, 2'(i)}];
        active = guarded & sum_nonzero[i] & window_nonzero[HISTORY + i - k];
        opposite = sum_negative[i] ^ window_negative[HISTORY + i - k];
        positive = positive + 3'(active && !opposite);
        negative = negative + 3'(active && opposite);
      end
      correlation[k] = 4'(positive) - 4'(negative);
    end
  end

  // running correlation over the slot's first three cycles
  logic signed [5:0] running [NTAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++)
        running[k] <= '0;
    end else if (sum_valid) begin
      for (int k = 0; k < NTAPS; k++) begin
        if (sum_tag.phase == 2'd0)
          running[k] <= 6'(correlation[k]);
        else
          running[k] <= running[k] + 6'(correlation[k]);
      end
    end
  end

  // update from the slot's last sums
  logic [63:0] next_taps;
  logic        next_saturated;

  always_comb begin
    logic signed [5:0]       total;
    logic signed [9:0]       step;
    logic signed [TAP_W+1:0] moved;
    next_taps = '0;
    next_saturated = 1'b0;
    for (int k = 0; k < NTAPS; k++) begin
      total = running[k] + 6'(correlation[k]);
      step = total * $signed({1'b0, sum_ctrl.mu});
      moved = (TAP_W + 2)'(taps[k]) - (TAP_W + 2)'(step);
      if (k == CENTER) begin
        next_taps[TAP_W * k +: TAP_W] = taps[k];
      end else if (moved > TAP_MAX) begin
        next_taps[TAP_W * k +: TAP_W] = TAP_MAX[TAP_W-1:0];
        next_saturated = 1'b1;
      end else if (moved < TAP_MIN) begin
        next_taps[TAP_W * k +: TAP_W] = TAP_MIN[TAP_W-1:0];
        next_saturated = 1'b1;
      end else begin
        next_taps[TAP_W * k +: TAP_W] = moved[TAP_W-1:0];
      end
    end
  end

  // lms_en = 0 or mu = 0 makes no write-back, so host taps are left alone
  logic slot_end;

  assign slot_end = sum_valid & (sum_tag.phase == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_slot <= '0;
      update_taps <= '0;
      update_saturated <= 1'b0;
    end else begin
      update_valid <= slot_end & sum_ctrl.lms_en & (sum_ctrl.mu != 3'd0);
      if (slot_end) begin
        update_slot <= sum_tag.slot;
        update_taps <= next_taps;
        update_saturated <= next_saturated;
      end
    end
  end

endmodule
