module bpr_top
  import bpr_pkg::*;
(
  input  logic        sclk,
  input  logic [31:0] adc_data,
  input  logic        adc_rev,

  input  logic        cclk,
  input  logic        rst_n,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_dom,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic clk_s;
  logic clk_c;
  logic rst_s_n;
  logic rst_c_n;

  // clock controllers
  bpr_occ u_occ_sclk (
    .functional_clk(sclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_dom(test_dom),
    .rst_n(rst_n),
    .domain_select(1'b0),
    .clk_out(clk_s)
  );

  bpr_occ u_occ_cclk (
    .functional_clk(cclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_dom(test_dom),
    .rst_n(rst_n),
    .domain_select(1'b1),
    .clk_out(clk_c)
  );

  // reset synchronizers
  bpr_reset_sync u_rst_sclk (
    .clk(clk_s),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_s_n)
  );

  bpr_reset_sync u_rst_cclk (
    .clk(clk_c),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_c_n)
  );

  // front
  ctrl_t       ctrl_s;
  logic        tap_read;
  logic [8:0]  tap_read_slot;
  logic [31:0] smp_data;
  tag_t        smp_tag;
  ctrl_t       smp_ctrl;
  logic        resync;
  logic        ev_slip;
  logic [11:0] turn_count;

  bpr_front u_front (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .ctrl(ctrl_s),
    .tap_read(tap_read),
    .tap_read_slot(tap_read_slot),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_ctrl(smp_ctrl),
    .resync(resync),
    .ev_slip(ev_slip),
    .turn_count(turn_count)
  );

  // tap banks
  logic        tap_even_enable;
  logic        tap_even_write;
  logic [7:0]  tap_even_address;
  logic [63:0] tap_even_write_data;
  logic [63:0] tap_even_read_data;
  logic        tap_odd_enable;
  logic        tap_odd_write;
  logic [7:0]  tap_odd_address;
  logic [63:0] tap_odd_write_data;
  logic [63:0] tap_odd_read_data;

  bpr_sram_256x64 u_tap_even (
    .clk(clk_s),
    .enable(tap_even_enable),
    .write(tap_even_write),
    .address(tap_even_address),
    .write_data(tap_even_write_data),
    .read_data(tap_even_read_data)
  );

  bpr_sram_256x64 u_tap_odd (
    .clk(clk_s),
    .enable(tap_odd_enable),
    .write(tap_odd_write),
    .address(tap_odd_address),
    .write_data(tap_odd_write_data),
    .read_data(tap_odd_read_data)
  );

  // tap loop
  logic [63:0]      read_taps;
  logic             update_valid;
  logic [8:0]       update_slot;
  logic [63:0]      update_taps;
  logic             update_saturated;
  logic             host_req;
  logic             host_we;
  logic [8:0]       host_slot;
  logic [63:0]      host_wdata;
  logic             host_done;
  logic [63:0]      host_rdata;
  logic             ev_tap_sat;
  logic             ev_host_write;

  bpr_tap_ctrl u_tap_ctrl (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .tap_read(tap_read),
    .tap_read_slot(tap_read_slot),
    .resync(resync),
    .read_taps(read_taps),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_taps(update_taps),
    .update_saturated(update_saturated),
    .host_req(host_req),
    .host_we(host_we),
    .host_slot(host_slot),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .ev_tap_sat(ev_tap_sat),
    .ev_host_write(ev_host_write),
    .tap_even_enable(tap_even_enable),
    .tap_even_write(tap_even_write),
    .tap_even_address(tap_even_address),
    .tap_even_write_data(tap_even_write_data),
    .tap_even_read_data(tap_even_read_data),
    .tap_odd_enable(tap_odd_enable),
    .tap_odd_write(tap_odd_write),
    .tap_odd_address(tap_odd_address),
    .tap_odd_write_data(tap_odd_write_data),
    .tap_odd_read_data(tap_odd_read_data)
  );

  logic [63:0]      slot_taps;
  logic             sum_valid;
  tag_t             sum_tag;
  ctrl_t            sum_ctrl;
  logic [3:0]       sum_negative;
  logic [3:0]       sum_nonzero;
  logic [NTAPS+2:0] window_negative;
  logic [NTAPS+2:0] window_nonzero;
  logic             y_valid_early;
  tag_t             y_tag_early;
  logic             y_valid;
  logic [47:0]      y_bins;
  tag_t             y_tag;

  bpr_fir u_fir (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_ctrl(smp_ctrl),
    .read_taps(read_taps),
    .slot_taps(slot_taps),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_ctrl(sum_ctrl),
    .sum_negative(sum_negative),
    .sum_nonzero(sum_nonzero),
    .window_negative(window_negative),
    .window_nonzero(window_nonzero),
    .y_valid_early(y_valid_early),
    .y_tag_early(y_tag_early),
    .y_valid(y_valid),
    .y_bins(y_bins),
    .y_tag(y_tag)
  );

  bpr_lms u_lms (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_ctrl(sum_ctrl),
    .sum_negative(sum_negative),
    .sum_nonzero(sum_nonzero),
    .window_negative(window_negative),
    .window_nonzero(window_nonzero),
    .slot_taps(slot_taps),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_taps(update_taps),
    .update_saturated(update_saturated)
  );

  // accumulator columns
  logic [3:0]       col_rd_en;
  logic [7:0]       col_rd_addr;
  logic             col_rd_par;
  logic [3:0]       col_y_valid;
  logic [47:0]      col_y_bins;
  logic             col_acc_first;
  logic             col_acc_last;
  logic [3:0]       col_sum_valid;
  logic [3:0][63:0] col_sum_bins;
  logic             mom_start;
  tag_t             mom_tag;
  logic             mom_valid;
  logic [1:0]       mom_group;
  logic [63:0]      mom_sums;

  bpr_acc_feed u_acc_feed (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .y_valid_early(y_valid_early),
    .y_tag_early(y_tag_early),
    .y_valid(y_valid),
    .y_bins(y_bins),
    .y_tag(y_tag),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_par(col_rd_par),
    .col_y_valid(col_y_valid),
    .col_y_bins(col_y_bins),
    .col_acc_first(col_acc_first),
    .col_acc_last(col_acc_last),
    .col_sum_valid(col_sum_valid),
    .col_sum_bins(col_sum_bins),
    .mom_start(mom_start),
    .mom_tag(mom_tag),
    .mom_valid(mom_valid),
    .mom_group(mom_group),
    .mom_sums(mom_sums)
  );

  // the scan script connects the column scan ports; tied off until then
  logic [3:0] col_scan_out;

  bpr_acc_col u_acc_col0 (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(col_scan_out[0]),
    .rd_en(col_rd_en[0]),
    .rd_addr(col_rd_addr),
    .rd_par(col_rd_par),
    .y_valid(col_y_valid[0]),
    .y_bins(col_y_bins),
    .acc_first(col_acc_first),
    .acc_last(col_acc_last),
    .sum_valid(col_sum_valid[0]),
    .sum_bins(col_sum_bins[0])
  );

  bpr_acc_col u_acc_col1 (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(col_scan_out[1]),
    .rd_en(col_rd_en[1]),
    .rd_addr(col_rd_addr),
    .rd_par(col_rd_par),
    .y_valid(col_y_valid[1]),
    .y_bins(col_y_bins),
    .acc_first(col_acc_first),
    .acc_last(col_acc_last),
    .sum_valid(col_sum_valid[1]),
    .sum_bins(col_sum_bins[1])
  );

  bpr_acc_col u_acc_col2 (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(col_scan_out[2]),
    .rd_en(col_rd_en[2]),
    .rd_addr(col_rd_addr),
    .rd_par(col_rd_par),
    .y_valid(col_y_valid[2]),
    .y_bins(col_y_bins),
    .acc_first(col_acc_first),
    .acc_last(col_acc_last),
    .sum_valid(col_sum_valid[2]),
    .sum_bins(col_sum_bins[2])
  );

  bpr_acc_col u_acc_col3 (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .scan_out(col_scan_out[3]),
    .rd_en(col_rd_en[3]),
    .rd_addr(col_rd_addr),
    .rd_par(col_rd_par),
    .y_valid(col_y_valid[3]),
    .y_bins(col_y_bins),
    .acc_first(col_acc_first),
    .acc_last(col_acc_last),
    .sum_valid(col_sum_valid[3]),
    .sum_bins(col_sum_bins[3])
  );

  // moments and records
  logic         rec_mom_start;
  tag_t         rec_mom_tag;
  logic         rec_mom_valid;
  logic [19:0]  rec_charge;
  logic [23:0]  rec_m1;
  logic [27:0]  rec_m2;
  logic [3:0]   rec_peak;
  logic [15:0]  rec_peak_val;
  logic [4:0]   rec_width;
  logic         rec_valid;
  logic [127:0] rec_data;

  bpr_moments u_moments (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .in_start(mom_start),
    .in_tag(mom_tag),
    .in_valid(mom_valid),
    .in_group(mom_group),
    .in_sums(mom_sums),
    .out_start(rec_mom_start),
    .out_tag(rec_mom_tag),
    .out_valid(rec_mom_valid),
    .out_charge(rec_charge),
    .out_m1(rec_m1),
    .out_m2(rec_m2),
    .out_peak(rec_peak),
    .out_peak_val(rec_peak_val),
    .out_width(rec_width)
  );

  bpr_record u_record (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .mom_start(rec_mom_start),
    .mom_tag(rec_mom_tag),
    .mom_valid(rec_mom_valid),
    .mom_charge(rec_charge),
    .mom_m1(rec_m1),
    .mom_m2(rec_m2),
    .mom_peak(rec_peak),
    .mom_peak_val(rec_peak_val),
    .mom_width(rec_width),
    .ev_tap_sat(ev_tap_sat),
    .ev_host_write(ev_host_write),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // crossings, readout and registers
  bpr_cclk_side u_cclk_side (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .ev_slip(ev_slip),
    .ev_tap_sat(ev_tap_sat),
    .turn_count(turn_count),
    .ctrl(ctrl_s),
    .host_req(host_req),
    .host_we(host_we),
    .host_slot(host_slot),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // scan outputs are gated by scan_en once the chains are stitched
  assign scan_out = 8'h00;

endmodule
