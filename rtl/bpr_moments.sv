module bpr_moments
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_start,
  input  tag_t        in_tag,
  input  logic        in_valid,
  input  logic [1:0]  in_group,
  input  logic [63:0] in_sums,
  output logic        out_start,
  output tag_t        out_tag,
  output logic        out_valid,
  output logic [19:0] out_charge,
  output logic [23:0] out_m1,
  output logic [27:0] out_m2,
  output logic [3:0]  out_peak,
  output logic [15:0] out_peak_val,
  output logic [4:0]  out_width
);

  logic signed [15:0] in_sum [4];

  for (genvar i = 0; i < 4; i++) begin : g_in
    assign in_sum[i] = in_sums[16*i +: 16];
  end

  // group maximum, lower bin on ties
  logic signed [15:0] pair_low_val;
  logic signed [15:0] pair_high_val;
  logic               pair_low_idx;
  logic               pair_high_idx;
  logic signed [15:0] group_max_val;
  logic [1:0]         group_max_idx;

  assign pair_low_idx = in_sum[1] > in_sum[0];
  assign pair_low_val = pair_low_idx ? in_sum[1] : in_sum[0];
  assign pair_high_idx = in_sum[3] > in_sum[2];
  assign pair_high_val = pair_high_idx ? in_sum[3] : in_sum[2];
  assign group_max_idx = (pair_high_val > pair_low_val) ? {1'b1, pair_high_idx} : {1'b0, pair_low_idx};
  assign group_max_val = (pair_high_val > pair_low_val) ? pair_high_val : pair_low_val;

  // running peak, which a later group replaces only when strictly larger
  logic signed [15:0] run_val;
  logic [3:0]         run_idx;
  logic signed [15:0] run_val_next;
  logic [3:0]         run_idx_next;
  logic               run_take;
  logic signed [15:0] peak_val_hold;
  logic [3:0]         peak_idx_hold;

  assign run_take = (in_group == 2'd0) | (group_max_val > run_val);
  assign run_val_next = run_take ? group_max_val : run_val;
  assign run_idx_next = run_take ? {in_group, group_max_idx} : run_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_val <= '0;
      run_idx <= '0;
    end else if (in_valid) begin
      run_val <= run_val_next;
      run_idx <= run_idx_next;
    end
  end

  // the slot's peak, held while its groups are compared with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_val_hold <= '0;
      peak_idx_hold <= '0;
    end else if (in_valid & (in_group == 2'd3)) begin
      peak_val_hold <= run_val_next;
      peak_idx_hold <= run_idx_next;
    end
  end

  // sums wait four cycles for the peak
  logic [63:0] delay_sums [1:4];
  logic [1:0]  delay_group [1:4];
  logic        delay_valid [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        delay_sums[k] <= '0;
        delay_group[k] <= '0;
        delay_valid[k] <= 1'b0;
      end
    end else begin
      delay_sums[1] <= in_sums;
      delay_group[1] <= in_group;
      delay_valid[1] <= in_valid;
      for (int k = 2; k <= 4; k++) begin
        delay_sums[k] <= delay_sums[k-1];
        delay_group[k] <= delay_group[k-1];
        delay_valid[k] <= delay_valid[k-1];
      end
    end
  end

  // group sums P0, P1, P2
  logic signed [15:0] part_sum [4];
  logic signed [17:0] p0_next;
  logic signed [18:0] p1_next;
  logic signed [19:0] p2_next;
  logic signed [17:0] p0;
  logic signed [18:0] p1;
  logic signed [19:0] p2;
  logic [1:0]         part_group;
  logic               part_valid;

  for (genvar i = 0; i < 4; i++) begin : g_part
    assign part_sum[i] = delay_sums[1][16*i +: 16];
  end

  assign p0_next = 18'(part_sum[0]) + 18'(part_sum[1]) + 18'(part_sum[2]) + 18'(part_sum[3]);
  assign p1_next = 19'(part_sum[1]) + (19'(part_sum[2]) <<< 1) + (19'(part_sum[3]) <<< 1) + 19'(part_sum[3]);
  assign p2_next = 20'(part_sum[1]) + (20'(part_sum[2]) <<< 2) + (20'(part_sum[3]) <<< 3) + 20'(part_sum[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0 <= '0;
      p1 <= '0;
      p2 <= '0;
      part_group <= '0;
      part_valid <= 1'b0;
    end else begin
      p0 <= p0_next;
      p1 <= p1_next;
      p2 <= p2_next;
      part_group <= delay_group[1];
      part_valid <= delay_valid[1];
    end
  end

  // scale by the group: g P0, g^2 P0 and g P1
  logic signed [19:0] p0_times3;
  logic signed [21:0] p0_times9;
  logic signed [20:0] p1_times3;
  logic signed [19:0] p0_by_group_next;
  logic signed [21:0] p0_by_group_sq_next;
  logic signed [20:0] p1_by_group_next;
  logic signed [19:0] p0_by_group;
  logic signed [21:0] p0_by_group_sq;
  logic signed [20:0] p1_by_group;
  logic signed [17:0] scaled_p0;
  logic signed [18:0] scaled_p1;
  logic signed [19:0] scaled_p2;
  logic [1:0]         scaled_group;
  logic               scaled_valid;

  assign p0_times3 = 20'(p0) + (20'(p0) <<< 1);
  assign p0_times9 = 22'(p0) + (22'(p0) <<< 3);
  assign p1_times3 = 21'(p1) + (21'(p1) <<< 1);

  always_comb begin
    case (part_group)
      2'd0: begin
        p0_by_group_next = '0;
        p0_by_group_sq_next = '0;
        p1_by_group_next = '0;
      end
      2'd1: begin
        p0_by_group_next = 20'(p0);
        p0_by_group_sq_next = 22'(p0);
        p1_by_group_next = 21'(p1);
      end
      2'd2: begin
        p0_by_group_next = 20'(p0) <<< 1;
        p0_by_group_sq_next = 22'(p0) <<< 2;
        p1_by_group_next = 21'(p1) <<< 1;
      end
      default: begin
        p0_by_group_next = p0_times3;
        p0_by_group_sq_next = p0_times9;
        p1_by_group_next = p1_times3;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_by_group <= '0;
      p0_by_group_sq <= '0;
      p1_by_group <= '0;
      scaled_p0 <= '0;
      scaled_p1 <= '0;
      scaled_p2 <= '0;
      scaled_group <= '0;
      scaled_valid <= 1'b0;
    end else begin
      p0_by_group <= p0_by_group_next;
      p0_by_group_sq <= p0_by_group_sq_next;
      p1_by_group <= p1_by_group_next;
      scaled_p0 <= p0;
      scaled_p1 <= p1;
      scaled_p2 <= p2;
      scaled_group <= part_group;
      scaled_valid <= part_valid;
    end
  end

  // terms: Q takes P0, M1 takes 4g P0 + P1, M2 takes 16g^2 P0 + 8g P1 + P2
  logic signed [23:0] m1_term_next;
  logic signed [27:0] m2_term_next;
  logic signed [17:0] q_term;
  logic signed [23:0] m1_term;
  logic signed [27:0] m2_term;
  logic [1:0]         term_group;
  logic               term_valid;

  assign m1_term_next = (24'(p0_by_group) <<< 2) + 24'(scaled_p1);
  assign m2_term_next = (28'(p0_by_group_sq) <<< 4) + (28'(p1_by_group) <<< 3) + 28'(scaled_p2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_term <= '0;
      m1_term <= '0;
      m2_term <= '0;
      term_group <= '0;
      term_valid <= 1'b0;
    end else begin
      q_term <= scaled_p0;
      m1_term <= m1_term_next;
      m2_term <= m2_term_next;
      term_group <= scaled_group;
      term_valid <= scaled_valid;
    end
  end

  // sum over the four groups
  logic signed [19:0] charge_sum;
  logic signed [23:0] m1_sum;
  logic signed [27:0] m2_sum;
  logic               restart;

  assign restart = term_group == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_sum <= '0;
      m1_sum <= '0;
      m2_sum <= '0;
    end else if (term_valid) begin
      charge_sum <= (restart ? 20'sd0 : charge_sum) + 20'(q_term);
      m1_sum <= (restart ? 24'sd0 : m1_sum) + m1_term;
      m2_sum <= (restart ? 28'sd0 : m2_sum) + m2_term;
    end
  end

  // half-maximum bins of the group, at full precision
  logic [3:0]         half_hit;
  logic               half_any_group;
  logic [1:0]         half_first_idx;
  logic [1:0]         half_last_idx;
  logic               width_restart;
  logic               half_any;
  logic [3:0]         half_first;
  logic [3:0]         half_last;
  logic               width_done;
  logic signed [15:0] final_peak_val;
  logic [3:0]         final_peak_idx;

  for (genvar i = 0; i < 4; i++) begin : g_half
    logic signed [16:0] twice_sum;

    assign twice_sum = 17'(signed'(delay_sums[4][16*i +: 16])) <<< 1;
    assign half_hit[i] = twice_sum >= 17'(peak_val_hold);
  end

  assign half_any_group = |half_hit;

  always_comb begin
    half_first_idx = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (half_hit[i]) begin
        half_first_idx = 2'(i);
      end
    end
  end

  always_comb begin
    half_last_idx = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (half_hit[i]) begin
        half_last_idx = 2'(i);
      end
    end
  end

  assign width_restart = delay_group[4] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_any <= 1'b0;
      half_first <= '0;
      half_last <= '0;
    end else if (delay_valid[4]) begin
      half_any <= (half_any & ~width_restart) | half_any_group;
      if (half_any_group & (width_restart | ~half_any)) begin
        half_first <= {delay_group[4], half_first_idx};
      end
      if (half_any_group) begin
        half_last <= {delay_group[4], half_last_idx};
      end
    end
  end

  // the peak hold changes in the cycle after the last group, so keep a copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_done <= 1'b0;
      final_peak_val <= '0;
      final_peak_idx <= '0;
    end else begin
      width_done <= delay_valid[4] & (delay_group[4] == 2'd3);
      if (delay_valid[4] & (delay_group[4] == 2'd3)) begin
        final_peak_val <= peak_val_hold;
        final_peak_idx <= peak_idx_hold;
      end
    end
  end

  // tag, from group 0 to the output
  logic [8:1] start_delay;
  tag_t       tag_first;
  tag_t       tag_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      tag_first <= '0;
      tag_second <= '0;
    end else begin
      start_delay <= {start_delay[7:1], in_start};
      if (in_start) begin
        tag_first <= in_tag;
      end
      if (start_delay[4]) begin
        tag_second <= tag_first;
      end
    end
  end

  // results
  logic [4:0] width;

  assign width = (half_any & (final_peak_val > 16'sd0)) ? (5'(half_last) - 5'(half_first) + 5'd1) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_tag <= '0;
      out_valid <= 1'b0;
      out_charge <= '0;
      out_m1 <= '0;
      out_m2 <= '0;
      out_peak <= '0;
      out_peak_val <= '0;
      out_width <= '0;
    end else begin
      out_start <= start_delay[8];
      out_valid <= width_done;
      if (start_delay[8]) begin
        out_tag <= tag_second;
      end
      if (width_done) begin
        out_charge <= charge_sum;
        out_m1 <= m1_sum;
        out_m2 <= m2_sum;
        out_peak <= final_peak_idx;
        out_peak_val <= final_peak_val;
        out_width <= width;
      end
    end
  end

endmodule
