module bpr_fir
  import bpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [31:0]          smp_data,
  input  tag_t                 smp_tag,
  input  ctrl_t                smp_ctrl,
  input  logic [63:0]          read_taps,

  output logic [63:0]          slot_taps,
  output logic                 sum_valid,
  output tag_t                 sum_tag,
  output ctrl_t                sum_ctrl,
  output logic [3:0]           sum_negative,
  output logic [3:0]           sum_nonzero,
  output logic [NTAPS+2:0]     window_negative,
  output logic [NTAPS+2:0]     window_nonzero,

  output logic                 y_valid_early,
  output tag_t                 y_tag_early,
  output logic                 y_valid,
  output logic [47:0]          y_bins,
  output tag_t                 y_tag
);

  localparam int HISTORY = NTAPS - 1;
  localparam int WINDOW = NTAPS + 3;
  localparam int DIGITS = SAMPLE_W / 2;
  localparam int SUM_BITS = SAMPLE_W + TAP_W + $clog2(NTAPS);
  localparam int ROWS = NTAPS * DIGITS + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic signed [SUM_BITS-1:0] BIN_MAX = SUM_BITS'(2 ** (BIN_W - 1) - 1);
  localparam logic signed [SUM_BITS-1:0] BIN_MIN = -SUM_BITS'(2 ** (BIN_W - 1));

  // input register
  logic                       in_valid;
  tag_t                       in_tag;
  ctrl_t                      in_ctrl;
  logic signed [SAMPLE_W-1:0] window [WINDOW];
  logic signed [TAP_W-1:0]    taps [NTAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_tag <= '0;
      in_ctrl <= '0;
      for (int j = 0; j < WINDOW; j++)
        window[j] <= '0;
    end else begin
      in_valid <= 1'b1;
      in_tag <= smp_tag;
      in_ctrl <= smp_ctrl;
      for (int j = 0; j < HISTORY; j++)
        window[j] <= window[j + 4];
      for (int i = 0; i < 4; i++)
        window[HISTORY + i] <= smp_data[8 * i +: 8];
    end
  end

  // taps change only with a slot's first samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NTAPS; k++)
        taps[k] <= '0;
    end else if (smp_tag.phase == 2'd0) begin
      for (int k = 0; k < NTAPS; k++)
        taps[k] <= read_taps[TAP_W * k +: TAP_W];
    end
  end

  always_comb begin
    slot_taps = '0;
    for (int k = 0; k < NTAPS; k++)
      slot_taps[TAP_W * k +: TAP_W] = taps[k];
  end

  // stage 1: radix-4 booth partial products reduced to carry-save form
  logic [SUM_BITS-1:0] save_sum [4];
  logic [SUM_BITS-1:0] save_carry [4];

  for (genvar i = 0; i < 4; i++) begin : g_output
    logic [SUM_BITS-1:0] rows [LEVELS + 1][ROWS];
    logic [SUM_BITS-1:0] partial [ROWS];

    // the +1 of a negated digit goes into free low bits of the next digit's row.
    // The ones of the last digits are counted into one extra row.
    always_comb begin
      logic [SAMPLE_W:0]   digits;
      logic [SUM_BITS-1:0] multiplicand;
      logic [SUM_BITS-1:0] magnitude;
      logic [SUM_BITS-1:0] row;
      logic [2:0]          bits;
      logic                one;
      logic                two;
      logic                negate_last;
      logic [3:0]          last_count;
      last_count = '0;
      for (int k = 0; k < NTAPS; k++) begin
        digits = {window[HISTORY + i - k], 1'b0};
        multiplicand = SUM_BITS'(taps[k]);
        negate_last = 1'b0;
        for (int j = 0; j < DIGITS; j++) begin
          bits = digits[2 * j +: 3];
          one = bits[1] ^ bits[0];
          two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
          magnitude = one ? multiplicand : (two ? multiplicand << 1 : '0);
          row = (magnitude ^ {SUM_BITS{bits[2]}}) << (2 * j);
          if (j > 0)
            row[2 * j - 2] = negate_last;
          partial[k * DIGITS + j] = row;
          negate_last = bits[2];
        end
        last_count = last_count + 4'(negate_last);
      end
      partial[ROWS - 1] = SUM_BITS'(last_count) << (2 * (DIGITS - 1));
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_first
      assign rows[0][r] = partial[r];
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(l);
      localparam int GROUPS = COUNT / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [SUM_BITS-1:0] a;
        logic [SUM_BITS-1:0] b;
        logic [SUM_BITS-1:0] c;
        assign a = rows[l][3 * g];
        assign b = rows[l][3 * g + 1];
        assign c = rows[l][3 * g + 2];
        assign rows[l + 1][2 * g] = a ^ b ^ c;
        assign rows[l + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign rows[l + 1][2 * GROUPS + r] = rows[l][3 * GROUPS + r];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        save_sum[i] <= '0;
        save_carry[i] <= '0;
      end else begin
        save_sum[i] <= rows[LEVELS][0];
        save_carry[i] <= rows[LEVELS][1];
      end
    end
  end

  logic               stage1_valid;
  tag_t               stage1_tag;
  ctrl_t              stage1_ctrl;
  logic [WINDOW-1:0]  stage1_negative;
  logic [WINDOW-1:0]  stage1_nonzero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag <= '0;
      stage1_ctrl <= '0;
      stage1_negative <= '0;
      stage1_nonzero <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_tag <= in_tag;
      stage1_ctrl <= in_ctrl;
      for (int j = 0; j < WINDOW; j++) begin
        stage1_negative[j] <= window[j][SAMPLE_W - 1];
        stage1_nonzero[j] <= |window[j];
      end
    end
  end

  // stage 2: full-precision sums, whose signs feed the lms
  logic signed [SUM_BITS-1:0] sums [4];
  logic [SUM_BITS-1:0]        total [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      total[i] = save_sum[i] + save_carry[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_tag <= '0;
      sum_ctrl <= '0;
      sum_negative <= '0;
      sum_nonzero <= '0;
      window_negative <= '0;
      window_nonzero <= '0;
      for (int i = 0; i < 4; i++)
        sums[i] <= '0;
    end else begin
      sum_valid <= stage1_valid;
      sum_tag <= stage1_tag;
      sum_ctrl <= stage1_ctrl;
      window_negative <= stage1_negative;
      window_nonzero <= stage1_nonzero;
      for (int i = 0; i < 4; i++) begin
        sums[i] <= total[i];
        sum_negative[i] <= total[i][SUM_BITS - 1];
        sum_nonzero[i] <= |total[i];
      end
    end
  end

  assign y_valid_early = sum_valid;
  assign y_tag_early = sum_tag;

  // stage 3: shift and saturate
  logic signed [BIN_W-1:0] clipped [4];

  always_comb begin
    logic signed [SUM_BITS-1:0] shifted;
    for (int i = 0; i < 4; i++) begin
      shifted = sums[i] >>> sum_ctrl.out_shift;
      if (shifted > BIN_MAX)
        clipped[i] = BIN_MAX[BIN_W-1:0];
      else if (shifted < BIN_MIN)
        clipped[i] = BIN_MIN[BIN_W-1:0];
      else
        clipped[i] = shifted[BIN_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_tag <= '0;
      y_bins <= '0;
    end else begin
      y_valid <= sum_valid;
      y_tag <= sum_tag;
      for (int i = 0; i < 4; i++)
        y_bins[BIN_W * i +: BIN_W] <= clipped[i];
    end
  end

endmodule
