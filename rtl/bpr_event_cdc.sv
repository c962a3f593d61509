module bpr_event_cdc (
  input  logic clk_s,
  input  logic rst_s_n,
  input  logic event_s,

  input  logic clk_c,
  input  logic rst_c_n,
  output logic event_c
);

  logic pending;
  logic toggle;
  logic ack_s;
  logic flip;
  logic toggle_c;
  logic ack;

  // sclk: hold the event until the previous flip is acknowledged
  assign flip = pending & (ack_s == toggle);

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      pending <= 1'b0;
      toggle <= 1'b0;
    end else begin
      pending <= event_s | (pending & ~flip);
      toggle <= toggle ^ flip;
    end
  end

  bpr_sync2 u_ack_sync (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .d(ack),
    .q(ack_s)
  );

  // cclk: one event per flip seen
  bpr_sync2 u_toggle_sync (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .d(toggle),
    .q(toggle_c)
  );

  assign event_c = toggle_c != ack;

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      ack <= 1'b0;
    end else begin
      ack <= toggle_c;
    end
  end

endmodule
