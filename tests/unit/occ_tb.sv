`timescale 1ns/1ps

module occ_tb;

  localparam real SCLK_HALF = 3.75;
  localparam real CCLK_HALF = 5.0;
  localparam real TCLK_HALF = 20.0;
  localparam real TOLERANCE = 0.01;
  localparam int ROUNDS = 8;

  logic sclk = 1'b0;
  logic cclk = 1'b0;
  logic tclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_dom = 1'b0;
  logic clk_s;
  logic clk_c;
  logic rst_s_n;
  logic rst_c_n;

  real sclk_stretch = 0.0;
  real cclk_stretch = 0.0;
  int errors = 0;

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

  bpr_reset_sync u_reset_sclk (
    .clk(clk_s),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_s_n)
  );

  bpr_reset_sync u_reset_cclk (
    .clk(clk_c),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_c_n)
  );

  // free-running clocks; a stretch moves a clock's phase and is set only while its tree shows tclk
  initial begin
    #1.3;
    forever begin
      sclk = 1'b1;
      #(SCLK_HALF);
      sclk = 1'b0;
      #(SCLK_HALF + sclk_stretch);
      sclk_stretch = 0.0;
    end
  end

  initial begin
    #4.1;
    forever begin
      cclk = 1'b1;
      #(CCLK_HALF);
      cclk = 1'b0;
      #(CCLK_HALF + cclk_stretch);
      cclk_stretch = 0.0;
    end
  end

  always #(TCLK_HALF) tclk = ~tclk;

  // edge counts
  int sclk_rises = 0;
  int cclk_rises = 0;
  int tclk_rises = 0;
  int clk_s_rises = 0;
  int clk_c_rises = 0;
  int clk_s_on_functional = 0;
  int clk_c_on_functional = 0;
  int clk_s_on_tclk = 0;
  int clk_c_on_tclk = 0;
  realtime sclk_rise_at = -1.0;
  realtime cclk_rise_at = -1.0;
  realtime tclk_rise_at = -1.0;

  always @(posedge sclk) begin
    sclk_rises++;
    sclk_rise_at = $realtime;
  end

  always @(posedge cclk) begin
    cclk_rises++;
    cclk_rise_at = $realtime;
  end

  always @(posedge tclk) begin
    tclk_rises++;
    tclk_rise_at = $realtime;
  end

  // an edge of a tree is traced to the source clock that rose at the same time
  always @(posedge clk_s) begin : trace_s
    realtime at;
    at = $realtime;
    clk_s_rises++;
    #0.001;
    if (sclk_rise_at == at) begin
      clk_s_on_functional++;
    end
    if (tclk_rise_at == at) begin
      clk_s_on_tclk++;
    end
  end

  always @(posedge clk_c) begin : trace_c
    realtime at;
    at = $realtime;
    clk_c_rises++;
    #0.001;
    if (cclk_rise_at == at) begin
      clk_c_on_functional++;
    end
    if (tclk_rise_at == at) begin
      clk_c_on_tclk++;
    end
  end

  // high and low times at both tree outputs
  realtime clk_s_edge = 0.0;
  realtime clk_c_edge = 0.0;
  realtime shortest_s = 1.0e9;
  realtime shortest_c = 1.0e9;

  always @(clk_s) begin
    if ($realtime - clk_s_edge < shortest_s && clk_s_edge > 0.0) begin
      shortest_s = $realtime - clk_s_edge;
    end
    if ($realtime - clk_s_edge < SCLK_HALF - TOLERANCE && clk_s_edge > 0.0) begin
      $error("clk_s: %s time of %0.3f ns at %0.3f ns", clk_s ? "low" : "high", $realtime - clk_s_edge, $realtime);
      errors++;
    end
    clk_s_edge = $realtime;
  end

  always @(clk_c) begin
    if ($realtime - clk_c_edge < shortest_c && clk_c_edge > 0.0) begin
      shortest_c = $realtime - clk_c_edge;
    end
    if ($realtime - clk_c_edge < CCLK_HALF - TOLERANCE && clk_c_edge > 0.0) begin
      $error("clk_c: %s time of %0.3f ns at %0.3f ns", clk_c ? "low" : "high", $realtime - clk_c_edge, $realtime);
      errors++;
    end
    clk_c_edge = $realtime;
  end

  // window of edge counts
  int base_sclk;
  int base_cclk;
  int base_tclk;
  int base_s;
  int base_c;
  int base_s_functional;
  int base_c_functional;
  int base_s_tclk;
  int base_c_tclk;

  task automatic open_window();
    base_sclk = sclk_rises;
    base_cclk = cclk_rises;
    base_tclk = tclk_rises;
    base_s = clk_s_rises;
    base_c = clk_c_rises;
    base_s_functional = clk_s_on_functional;
    base_c_functional = clk_c_on_functional;
    base_s_tclk = clk_s_on_tclk;
    base_c_tclk = clk_c_on_tclk;
  endtask

  task automatic expect_count(input string what, input int seen, input int expected);
    if (seen != expected) begin
      $error("%s: %0d rising edges, expected %0d, at %0t", what, seen, expected, $realtime);
      errors++;
    end
  endtask

  // scan_en and test_dom move within the tclk input delay after a rising edge
  task automatic set_scan_en(input logic value, input real delay);
    @(posedge tclk);
    #(delay);
    scan_en = value;
  endtask

  task automatic wait_tclk(input int cycles);
    repeat (cycles) @(posedge tclk);
  endtask

  task automatic check_func(input string phase_name);
    open_window();
    wait_tclk(5);
    #0.5;
    expect_count({phase_name, " func clk_s"}, clk_s_rises - base_s, sclk_rises - base_sclk);
    expect_count({phase_name, " func clk_c"}, clk_c_rises - base_c, cclk_rises - base_cclk);
    if (clk_s !== sclk || clk_c !== cclk) begin
      $error("%s: tree clocks differ from their functional clocks in func", phase_name);
      errors++;
    end
  endtask

  task automatic check_shift(input int cycles);
    open_window();
    wait_tclk(cycles);
    #0.5;
    expect_count("shift clk_s", clk_s_rises - base_s, tclk_rises - base_tclk);
    expect_count("shift clk_c", clk_c_rises - base_c, tclk_rises - base_tclk);
    expect_count("shift clk_s on tclk", clk_s_on_tclk - base_s_tclk, tclk_rises - base_tclk);
    expect_count("shift clk_c on tclk", clk_c_on_tclk - base_c_tclk, tclk_rises - base_tclk);
  endtask

  // scan_en low for low_cycles; the counts run to the first shift edge after, or to the end of the wait
  task automatic capture(input logic domain, input int low_cycles, input real delay, input logic back_to_shift);
    string name;
    name = domain ? "capture cclk" : "capture sclk";
    @(posedge tclk);
    #(delay);
    scan_en = 1'b0;
    open_window();
    wait_tclk(low_cycles);
    #(delay);
    if (back_to_shift) begin
      scan_en = 1'b1;
    end
    @(negedge tclk);
    #1.0;
    expect_count({name, ": selected tree"}, domain ? clk_c_rises - base_c : clk_s_rises - base_s, 2);
    expect_count({name, ": selected tree on its clock"},
                 domain ? clk_c_on_functional - base_c_functional : clk_s_on_functional - base_s_functional, 2);
    expect_count({name, ": other tree"}, domain ? clk_s_rises - base_s : clk_c_rises - base_c, 0);
  endtask

  initial begin
    real delay;

    // reset in func: trees run through reset, domain resets release after it
    #23.0;
    if (rst_s_n !== 1'b0 || rst_c_n !== 1'b0) begin
      $error("domain resets not asserted while rst_n is low");
      errors++;
    end
    check_func("in reset");
    #3.3;
    rst_n = 1'b1;
    repeat (3) @(posedge cclk);
    #0.1;
    if (rst_s_n !== 1'b1 || rst_c_n !== 1'b1) begin
      $error("domain resets not released three edges after rst_n");
      errors++;
    end
    check_func("after reset");

    for (int round = 0; round < ROUNDS; round++) begin
      delay = 2.0 + 1.7 * round;

      // enter test: test_mode first, then scan_en
      @(posedge tclk);
      #(delay);
      test_mode = 1'b1;
      test_dom = round[0];
      wait_tclk(2);
      if (rst_s_n !== 1'b1 || rst_c_n !== 1'b1) begin
        $error("domain resets not held released in test");
        errors++;
      end
      set_scan_en(1'b1, delay);
      @(negedge tclk);
      sclk_stretch = 0.9 * round + 0.35;
      cclk_stretch = 1.3 * round + 0.6;
      check_shift(6);

      // capture in the domain of test_dom, then in the other
      capture(round[0], 4, delay, 1'b1);
      check_shift(3);
      sclk_stretch = 0.45 * round + 1.1;
      test_dom = !round[0];
      wait_tclk(1);
      capture(!round[0], 4 + round % 3, delay, 1'b1);
      check_shift(3);

      // leave test through a last capture
      test_dom = round[1];
      wait_tclk(1);
      capture(round[1], 4, delay, 1'b0);
      #(delay);
      test_mode = 1'b0;
      wait_tclk(1);
      check_func("after test");
    end

    $display("occ_tb: shortest phase %0.3f ns on clk_s, %0.3f ns on clk_c", shortest_s, shortest_c);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
