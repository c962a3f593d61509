module bpr_ctrl_cdc
  import bpr_pkg::*;
(
  input  logic  clk_c,
  input  logic  rst_c_n,
  input  ctrl_t ctrl_value,
  input  logic  ctrl_write,
  output logic  ctrl_pending,

  input  logic  clk_s,
  input  logic  rst_s_n,
  output ctrl_t ctrl
);

  localparam ctrl_t CTRL_RESET = ctrl_t'({13'd0, GUARD_RESET});

  logic  queued;
  logic  request;
  logic  ack_c;
  logic  idle;
  logic  launch;
  ctrl_t held;
  logic  request_s;
  logic  ack;

  // cclk: a write while one is in flight waits, and only the latest value leaves
  assign idle = ack_c == request;
  assign launch = queued & idle;
  assign ctrl_pending = queued | ~idle;

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      queued <= 1'b0;
      request <= 1'b0;
      held <= CTRL_RESET;
    end else begin
      queued <= ctrl_write | (queued & ~launch);
      if (launch) begin
        request <= ~request;
        held <= ctrl_value;
      end
    end
  end

  held_while_in_flight: assert property (@(posedge clk_c) disable iff (!rst_c_n) !idle |=> $stable(held));

  bpr_sync2 u_ack_sync (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .d(ack),
    .q(ack_c)
  );

  // sclk: take the held value
  bpr_sync2 u_request_sync (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .d(request),
    .q(request_s)
  );

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      ctrl <= CTRL_RESET;
      ack <= 1'b0;
    end else if (request_s != ack) begin
      ctrl <= held;
      ack <= request_s;
    end
  end

endmodule
