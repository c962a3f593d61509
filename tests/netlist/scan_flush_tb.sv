`timescale 1ns/1ps

module scan_flush_tb;

  // CHAIN_LENGTH and CHAIN_EDGES, written from the chain maps
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int IDLE_CYCLES = 8;
  localparam realtime TCLK_PERIOD = 40ns;
  localparam realtime INPUT_DELAY = 16ns;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        tclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int errors = 0;
  int checked = 0;
  int shift_cycles;
  int longest;
  logic [CHAINS-1:0] pattern [];

  always #3.75ns sclk = ~sclk;
  always #5ns cclk = ~cclk;
  always #(TCLK_PERIOD / 2) tclk = ~tclk;

  bpr_top dut (
    .sclk(sclk),
    .adc_data(32'h0),
    .adc_rev(1'b0),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_dom(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_in moves at the input delay after the rising edge
  task automatic next_input_time();
    @(posedge tclk);
    #(INPUT_DELAY);
  endtask

  // scan_out is read just before the next rising edge
  task automatic wait_sample_time();
    #(TCLK_PERIOD - INPUT_DELAY - 1ns);
  endtask

  task automatic expect_zero_out(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_input_time();
      wait_sample_time();
      if (scan_out !== 8'h00) begin
        $display("FAIL scan_out %b with scan_en 0 at %0t", scan_out, $realtime);
        errors++;
      end
    end
  endtask

  initial begin
    #2ms;
    $display("FAIL time-out at %0t", $realtime);
    $fatal(1, "scan-flush: time-out");
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_EDGES[chain] > longest) begin
        longest = CHAIN_EDGES[chain];
      end
    end
    shift_cycles = longest + PATTERN_BITS;
    pattern = new[shift_cycles];
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // functional reset, then test mode with scan_en low
    #100ns;
    rst_n = 1'b1;
    expect_zero_out(IDLE_CYCLES);
    test_mode = 1'b1;
    expect_zero_out(2);
    next_input_time();
    scan_en = 1'b1;
    next_input_time();

    // shift: the bit of cycle c shows at scan_out in cycle c + CHAIN_EDGES
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (cycle > 0) begin
        next_input_time();
      end
      scan_in = pattern[cycle];
      wait_sample_time();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_EDGES[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[cycle - CHAIN_EDGES[chain]][chain]) begin
            if (errors < 20) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, shifted in %b at cycle %0d", chain, cycle,
                       scan_out[chain], pattern[cycle - CHAIN_EDGES[chain]][chain], cycle - CHAIN_EDGES[chain]);
            end
            errors++;
          end
        end
      end
    end

    // capture and idle
    next_input_time();
    scan_en = 1'b0;
    wait_sample_time();
    if (scan_out !== 8'h00) begin
      $display("FAIL scan_out %b with scan_en 0 at %0t", scan_out, $realtime);
      errors++;
    end
    expect_zero_out(IDLE_CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, pattern after %0d tclk edges", chain, CHAIN_LENGTH[chain], CHAIN_EDGES[chain]);
    end
    if (errors == 0 && checked > 0) begin
      $display("SCAN FLUSH PASS chains %0d shift cycles %0d bits checked %0d", CHAINS, shift_cycles, checked);
    end else begin
      $display("SCAN FLUSH FAIL errors %0d bits checked %0d", errors, checked);
      $fatal(1, "scan-flush: %0d errors", errors);
    end
    $finish;
  end

endmodule
