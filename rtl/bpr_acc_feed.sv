module bpr_acc_feed
  import bpr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            y_valid_early,
  input  tag_t            y_tag_early,
  input  logic            y_valid,
  input  logic [47:0]     y_bins,
  input  tag_t            y_tag,
  output logic [3:0]      col_rd_en,
  output logic [7:0]      col_rd_addr,
  output logic            col_rd_par,
  output logic [3:0]      col_y_valid,
  output logic [47:0]     col_y_bins,
  output logic            col_acc_first,
  output logic            col_acc_last,
  input  logic [3:0]      col_sum_valid,
  input  logic [3:0][63:0] col_sum_bins,
  output logic            mom_start,
  output tag_t            mom_tag,
  output logic            mom_valid,
  output logic [1:0]      mom_group,
  output logic [63:0]     mom_sums
);

  // read strobes, one cycle ahead of the bins
  logic early_open;

  assign early_open = y_valid_early & y_tag_early.win_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_rd_en <= '0;
      col_rd_addr <= '0;
      col_rd_par <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        col_rd_en[j] <= early_open & (y_tag_early.phase == 2'(j));
      end
      col_rd_addr <= y_tag_early.slot[8:1];
      col_rd_par <= y_tag_early.slot[0];
    end
  end

  // bins
  logic open;

  assign open = y_valid & y_tag.win_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_y_valid <= '0;
      col_y_bins <= '0;
      col_acc_first <= 1'b0;
      col_acc_last <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        col_y_valid[j] <= open & (y_tag.phase == 2'(j));
      end
      col_y_bins <= y_bins;
      col_acc_first <= y_tag.acc_first;
      col_acc_last <= y_tag.acc_last;
    end
  end

  // slot tag, held from phase 0 until column 0 gives its sums
  logic       slot_open;
  tag_t       slot_tag;
  logic [3:0] start_delay;

  assign slot_open = open & (y_tag.phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag <= '0;
    end else if (slot_open) begin
      slot_tag <= y_tag;
    end
  end

  // four cycles match the column, from y to sum_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], slot_open};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_start <= 1'b0;
      mom_tag <= '0;
    end else begin
      mom_start <= start_delay[3];
      if (start_delay[3]) begin
        mom_tag <= slot_tag;
      end
    end
  end

  // sums of the active column
  logic [63:0] selected_sums;
  logic [1:0]  selected_group;

  always_comb begin
    selected_sums = '0;
    selected_group = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (col_sum_valid[j]) begin
        selected_group = 2'(j);
      end
      selected_sums = selected_sums | (col_sum_bins[j] & {64{col_sum_valid[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_valid <= 1'b0;
      mom_group <= '0;
      mom_sums <= '0;
    end else begin
      mom_valid <= |col_sum_valid;
      mom_group <= selected_group;
      mom_sums <= selected_sums;
    end
  end

endmodule
