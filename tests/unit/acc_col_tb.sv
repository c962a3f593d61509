`timescale 1ns/1ps

module acc_col_tb;

  localparam int CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic        rd_par = 1'b0;
  logic        y_valid = 1'b0;
  logic [47:0] y_bins = '0;
  logic        acc_first = 1'b0;
  logic        acc_last = 1'b0;
  logic        scan_out;
  logic        sum_valid;
  logic [63:0] sum_bins;

  bpr_acc_col dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_par(rd_par),
    .y_valid(y_valid),
    .y_bins(y_bins),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .sum_valid(sum_valid),
    .sum_bins(sum_bins)
  );

  real half_period = 3.75;

  always #(half_period) clk = ~clk;

  // strobe in cycle c, bins in cycle c + 1
  typedef struct {
    bit        used;
    bit        par;
    bit [7:0]  addr;
    bit [47:0] samples;
    bit        first;
    bit        last;
  } access_t;

  access_t plan [CYCLES];
  bit [63:0] bank [2][256];
  bit        known [2][256];
  bit [63:0] result [CYCLES];
  bit        result_known [CYCLES];
  int errors = 0;
  int sums_checked = 0;
  int holds_checked = 0;
  int collisions = 0;
  int collisions_odd = 0;
  int rereads = 0;
  int cycle = 0;
  int unsigned seed = 1;

  function automatic bit [63:0] add_samples(bit [63:0] old_word, bit [47:0] samples);
    bit [63:0] word;
    for (int i = 0; i < 4; i++)
      word[16*i +: 16] = old_word[16*i +: 16] + 16'(signed'(samples[12*i +: 12]));
    return word;
  endfunction

  function automatic bit [47:0] random_samples();
    bit [47:0] samples;
    for (int i = 0; i < 4; i++)
      samples[12*i +: 12] = 12'($urandom_range(0, 4095));
    return samples;
  endfunction

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic void put(int c, bit par, bit [7:0] addr, bit first, bit last);
    if (plan[c].used)
      $fatal(1, "bench: two accesses planned in cycle %0d", c);
    plan[c].used = 1'b1;
    plan[c].par = par;
    plan[c].addr = addr;
    plan[c].samples = random_samples();
    plan[c].first = first;
    plan[c].last = last;
  endfunction

  // slots alternate between the banks, as in a turn
  function automatic int turns(int start, int count, int window);
    int c;
    c = start;
    for (int t = 0; t < count; t++) begin
      for (int s = 0; s < 16; s++) begin
        put(c, s[0], 8'(40 + s / 2), (t % window) == 0, (t % window) == window - 1);
        c += 4;
      end
    end
    return c;
  endfunction

  // a read meeting its bank's write; known words tell bins written alone from bins added
  function automatic int meeting(int start, bit par, bit last_second);
    put(start, par, 8'd41, 1'b0, 1'b1);
    put(start + 3, par, 8'd43, 1'b0, last_second);
    put(start + 11, par, 8'd43, 1'b0, 1'b1);
    return start + 20;
  endfunction

  // a slot read again before its first write
  function automatic int reread(int start, bit par);
    put(start, par, 8'd45, 1'b0, 1'b1);
    put(start + 2, par, 8'd45, 1'b0, 1'b1);
    put(start + 10, par, 8'd45, 1'b0, 1'b1);
    return start + 20;
  endfunction

  // reads before the same edge's writes
  task automatic model_edge(int e);
    int c;
    bit [63:0] old_word;
    bit        old_known;
    c = e - 1;
    if (c >= 0 && plan[c].used) begin
      bit met;
      met = (c >= 3) && plan[c - 3].used && plan[c - 3].par == plan[c].par;
      if (met) begin
        collisions++;
        if (plan[c].par)
          collisions_odd++;
      end
      if (c >= 2 && plan[c - 2].used && plan[c - 2].par == plan[c].par && plan[c - 2].addr == plan[c].addr)
        rereads++;
      old_word = bank[plan[c].par][plan[c].addr];
      old_known = known[plan[c].par][plan[c].addr];
      if (plan[c].first || met) begin
        old_word = '0;
        old_known = 1'b1;
      end
      result[c] = add_samples(old_word, plan[c].samples);
      result_known[c] = old_known;
    end
    c = e - 4;
    if (c >= 0 && plan[c].used) begin
      bank[plan[c].par][plan[c].addr] = result[c];
      known[plan[c].par][plan[c].addr] = result_known[c];
    end
  endtask

  bit        held_valid = 1'b0;
  bit [63:0] held_bins;

  task automatic check_outputs(int n);
    int c;
    bit want;
    c = n - 4;
    want = (c >= 0) && plan[c].used && plan[c].last;
    if (sum_valid !== want) begin
      fail($sformatf("sum_valid %b, model %b", sum_valid, want));
    end else if (want) begin
      if (result_known[c]) begin
        sums_checked++;
        if (sum_bins !== result[c])
          fail($sformatf("sum_bins %h, model %h (bank %0d word %0d)", sum_bins, result[c], plan[c].par, plan[c].addr));
      end
      held_valid = 1'b1;
      held_bins = sum_bins;
    end else if (held_valid) begin
      holds_checked++;
      if (sum_bins !== held_bins)
        fail($sformatf("sum_bins %h changed from %h without sum_valid", sum_bins, held_bins));
    end
    if (scan_out !== 1'b0)
      fail("scan_out not 0");
  endtask

  // idle cycles carry the shared bus of the other columns
  task automatic drive_inputs(int n);
    rd_en = plan[n].used;
    rd_addr = plan[n].used ? plan[n].addr : 8'($urandom);
    rd_par = plan[n].used ? plan[n].par : 1'($urandom);
    y_valid = (n > 0) && plan[n - 1].used;
    y_bins = y_valid ? plan[n - 1].samples : random_samples();
    acc_first = y_valid ? plan[n - 1].first : 1'($urandom);
    acc_last = y_valid ? plan[n - 1].last : 1'($urandom);
  endtask

  initial begin
    int c;
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      half_period = period_text.atoreal() / 2.0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < CYCLES; i++)
      plan[i].used = 1'b0;

    c = 8;
    c = turns(c, 3, 1);
    c = turns(c, 4, 2);
    c = turns(c, 6, 3);
    c = meeting(c, 1'b1, 1'b1);
    c = meeting(c, 1'b0, 1'b1);
    c = meeting(c, 1'b1, 1'b0);
    c = meeting(c, 1'b0, 1'b0);
    c = reread(c, 1'b1);
    c = reread(c, 1'b0);
    c = turns(c, 3, 3);
    c = meeting(c, 1'b1, 1'b1);
    c = turns(c, 2, 1);
    if (c + 16 > CYCLES)
      $fatal(1, "bench: plan longer than %0d cycles", CYCLES);

    #20.0;
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < c + 16; n++) begin
      cycle = n;
      check_outputs(n);
      drive_inputs(n);
      @(posedge clk);
      model_edge(n);
      @(negedge clk);
    end

    $display("acc_col_tb: %0d sums checked, %0d held cycles, %0d reads met a write (%0d in the odd bank), %0d early rereads",
             sums_checked, holds_checked, collisions, collisions_odd, rereads);
    if (collisions_odd < 3 || collisions < 5 || rereads < 2 || sums_checked < 100)
      fail("bench: a planned case was not reached");
    if (errors == 0) begin
      $display("UNIT PASS");
      $display("BENCH PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
