module bpr_cclk_side
  import bpr_pkg::*;
(
  input  logic         clk_s,
  input  logic         rst_s_n,
  input  logic         clk_c,
  input  logic         rst_c_n,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  input  logic         ev_slip,
  input  logic         ev_tap_sat,
  input  logic [11:0]  turn_count,
  output ctrl_t        ctrl,

  output logic         host_req,
  output logic         host_we,
  output logic [8:0]   host_slot,
  output logic [63:0]  host_wdata,
  input  logic         host_done,
  input  logic [63:0]  host_rdata,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic [15:0]  drop_count;
  logic         ev_drop;
  logic         fifo_pop;
  logic         fifo_valid;
  logic [127:0] fifo_data;

  logic         sclk_running;
  logic         sclk_running_c;

  ctrl_t        ctrl_value;
  logic         ctrl_write;
  logic         ctrl_pending;

  logic         cmd_start;
  logic         cmd_write;
  logic [8:0]   cmd_slot;
  logic [63:0]  cmd_word;
  logic         cmd_busy;
  logic         cmd_done;
  logic         cmd_timeout;
  logic [63:0]  cmd_read_word;

  logic         slip_event;
  logic         tap_sat_event;
  logic         drop_event;
  logic [15:0]  drops;
  logic [11:0]  turn;

  // records
  bpr_async_fifo u_fifo (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .drop_count(drop_count),
    .ev_drop(ev_drop),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .read_pop(fifo_pop),
    .read_valid(fifo_valid),
    .read_data(fifo_data)
  );

  bpr_axis_out u_axis_out (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // sclk reset state
  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      sclk_running <= 1'b0;
    end else begin
      sclk_running <= 1'b1;
    end
  end

  bpr_sync2 u_sclk_running_sync (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .d(sclk_running),
    .q(sclk_running_c)
  );

  // registers
  bpr_reg_port u_reg_port (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_value(ctrl_value),
    .ctrl_write(ctrl_write),
    .ctrl_pending(ctrl_pending),
    .cmd_start(cmd_start),
    .cmd_write(cmd_write),
    .cmd_slot(cmd_slot),
    .cmd_word(cmd_word),
    .cmd_busy(cmd_busy),
    .cmd_done(cmd_done),
    .cmd_timeout(cmd_timeout),
    .cmd_read_word(cmd_read_word),
    .sclk_reset(~sclk_running_c),
    .slip_event(slip_event),
    .tap_sat_event(tap_sat_event),
    .drop_event(drop_event),
    .drops(drops),
    .turn(turn)
  );

  // crossings
  bpr_ctrl_cdc u_ctrl_cdc (
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .ctrl_value(ctrl_value),
    .ctrl_write(ctrl_write),
    .ctrl_pending(ctrl_pending),
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .ctrl(ctrl)
  );

  bpr_tapcmd_cdc u_tapcmd_cdc (
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .cmd_start(cmd_start),
    .cmd_write(cmd_write),
    .cmd_slot(cmd_slot),
    .cmd_word(cmd_word),
    .cmd_busy(cmd_busy),
    .cmd_done(cmd_done),
    .cmd_timeout(cmd_timeout),
    .cmd_read_word(cmd_read_word),
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_slot(host_slot),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata)
  );

  bpr_event_cdc u_slip_cdc (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .event_s(ev_slip),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .event_c(slip_event)
  );

  bpr_event_cdc u_tap_sat_cdc (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .event_s(ev_tap_sat),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .event_c(tap_sat_event)
  );

  bpr_event_cdc u_drop_cdc (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .event_s(ev_drop),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .event_c(drop_event)
  );

  bpr_count_cdc u_count_cdc (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .drop_count(drop_count),
    .turn_count(turn_count),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .drops(drops),
    .turn(turn)
  );

endmodule
