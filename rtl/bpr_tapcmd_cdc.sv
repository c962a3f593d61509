module bpr_tapcmd_cdc (
  input  logic        clk_c,
  input  logic        rst_c_n,
  input  logic        cmd_start,
  input  logic        cmd_write,
  input  logic [8:0]  cmd_slot,
  input  logic [63:0] cmd_word,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic        cmd_timeout,
  output logic [63:0] cmd_read_word,

  input  logic        clk_s,
  input  logic        rst_s_n,
  output logic        host_req,
  output logic        host_we,
  output logic [8:0]  host_slot,
  output logic [63:0] host_wdata,
  input  logic        host_done,
  input  logic [63:0] host_rdata
);

  logic        request;
  logic        held_write;
  logic [8:0]  held_slot;
  logic [63:0] held_word;
  logic        answer_c;
  logic        answer_seen;
  logic        answered;
  logic        waiting;
  logic [5:0]  timer;

  logic        request_s;
  logic        request_taken;
  logic        answer;
  logic [63:0] answer_word;

  // cclk: the held command stays frozen until sclk answers, even after a time-out
  assign answered = answer_c != answer_seen;
  assign cmd_busy = request != answer_seen;
  assign cmd_done = waiting & answered;
  assign cmd_timeout = waiting & ~answered & (timer == 6'd63);
  assign cmd_read_word = answer_word;

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      request <= 1'b0;
      held_write <= 1'b0;
      held_slot <= '0;
      held_word <= '0;
    end else if (cmd_start) begin
      request <= ~request;
      held_write <= cmd_write;
      held_slot <= cmd_slot;
      held_word <= cmd_word;
    end
  end

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      answer_seen <= 1'b0;
      waiting <= 1'b0;
      timer <= '0;
    end else begin
      answer_seen <= answer_c;
      if (cmd_start) begin
        waiting <= 1'b1;
        timer <= '0;
      end else if (cmd_done || cmd_timeout) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        timer <= timer + 6'd1;
      end
    end
  end

  start_only_when_free: assert property (@(posedge clk_c) disable iff (!rst_c_n) cmd_start |-> !cmd_busy);
  held_while_busy: assert property (@(posedge clk_c) disable iff (!rst_c_n) cmd_busy |=> $stable({held_write, held_slot, held_word}) || !cmd_busy);

  bpr_sync2 u_answer_sync (
    .clk(clk_c),
    .rst_n(rst_c_n),
    .d(answer),
    .q(answer_c)
  );

  // sclk: one host access per request toggle
  bpr_sync2 u_request_sync (
    .clk(clk_s),
    .rst_n(rst_s_n),
    .d(request),
    .q(request_s)
  );

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      request_taken <= 1'b0;
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_slot <= '0;
      host_wdata <= '0;
    end else begin
      host_req <= request_s != request_taken;
      if (request_s != request_taken) begin
        request_taken <= request_s;
        host_we <= held_write;
        host_slot <= held_slot;
        host_wdata <= held_word;
      end
    end
  end

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      answer <= 1'b0;
      answer_word <= '0;
    end else if (host_done) begin
      answer <= ~answer;
      answer_word <= host_rdata;
    end
  end

endmodule
