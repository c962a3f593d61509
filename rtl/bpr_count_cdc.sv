module bpr_count_cdc (
  input  logic        clk_s,
  input  logic        rst_s_n,
  input  logic [15:0] drop_count,
  input  logic [11:0] turn_count,

  input  logic        clk_c,
  input  logic        rst_c_n,
  output logic [15:0] drops,
  output logic [11:0] turn
);

  logic [27:0] snapshot;
  logic        request;
  logic        ack_s;
  logic        request_c;
  logic        ack;

  // sclk: a new snapshot once the last one is taken
  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      snapshot <= '0;
      request <= 1'b0;
    end else if (ack_s == request) begin
      snapshot <= {drop_count, turn_count};
      request <= ~request;
    end
  end

  held_while_in_flight: assert property (@(posedge clk_s) disable iff (!rst_s_n) (ack_s != request) |=> $stable(snapshot));

  bpr_sync2 u_ack_sync (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .d(ack),
    .q(ack_s)
  );

  // cclk: load the held snapshot
  bpr_sync2 u_request_sync (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .d(request),
    .q(request_c)
  );

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      drops <= '0;
      turn <= '0;
      ack <= 1'b0;
    end else if (request_c != ack) begin
      drops <= snapshot[27:12];
      turn <= snapshot[11:0];
      ack <= request_c;
    end
  end

endmodule
