`timescale 1ns / 1ps

// The bank reset and the banks' clock (bpr_bank_reset), edge by edge, as the specification's Release 1.5 page gives
// them for release 1.5.1. E1 is the first clock edge after the domain's reset falls.
// - A bank edge at E1, none at E2 and E3; the bank reset falls after E2 and not before.
// - A bank edge at every clock edge from E4 while the domain's reset holds.
// - The bank reset rises after the second edge after the domain's reset rises, and not before.
// - In test mode the bank reset is released and every edge reaches the banks, even where the domain's reset falls;
//   scan_en opens the gate.
// The domain's reset falls at swept phases inside the cycle, asynchronously, and rises just after an edge.
module bank_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_NS = 3.75;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_bank_n;
  logic bank_clk;

  bpr_bank_reset dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_bank_n(rst_bank_n),
    .bank_clk(bank_clk)
  );

  always #(HALF_NS) clk = ~clk;

  int errors = 0;
  int bank_edges = 0;
  int resets = 0;

  always @(posedge bank_clk) bank_edges++;

  task automatic fail(input string what);
    $display("UNIT FAIL: %s", what);
    errors++;
  endtask

  // one clock edge; the bank edges that it gave and the bank reset just after it
  task automatic edge_check(input int index, input bit bank_edge, input logic reset_after, input string label);
    int edges_before;
    edges_before = bank_edges;
    @(posedge clk);
    #0.5;
    if ((bank_edges != edges_before) != bank_edge)
      fail($sformatf("%s: edge %0d gave %0d bank edges, expected %0d", label, index, bank_edges - edges_before, bank_edge));
    if (rst_bank_n !== reset_after)
      fail($sformatf("%s: bank reset %b after edge %0d, expected %b", label, rst_bank_n, index, reset_after));
  endtask

  // a reset whose fall comes phase_ns after an edge and which holds for hold_edges edges
  task automatic reset_at(input realtime phase_ns, input int hold_edges);
    string label;
    label = $sformatf("reset %0.2f ns after an edge, %0d edges long", phase_ns, hold_edges);
    resets++;
    @(posedge clk);
    #(phase_ns);
    rst_sync_n = 1'b0;
    edge_check(1, 1'b1, 1'b1, label);
    edge_check(2, 1'b0, 1'b0, label);
    edge_check(3, 1'b0, 1'b0, label);
    for (int k = 4; k <= hold_edges; k++)
      edge_check(k, 1'b1, 1'b0, label);
    // the domain's reset rises just after an edge, as its synchronizer releases it
    rst_sync_n = 1'b1;
    edge_check(1, 1'b1, 1'b0, {label, ", release"});
    edge_check(2, 1'b1, 1'b1, {label, ", release"});
    for (int k = 3; k <= 6; k++)
      edge_check(k, 1'b1, 1'b1, {label, ", release"});
  endtask

  initial begin
    // power-up: the domain's reset holds from the start for twelve edges
    repeat (12) @(posedge clk);
    #0.5;
    rst_sync_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.5;
    if (rst_bank_n !== 1'b1)
      fail("the bank reset does not release after the power-up reset");
    for (int phase = 1; phase < 15; phase++)
      reset_at(0.5 * phase, 4 + phase % 5);
    // test mode holds the bank reset released and the gate open at once, even where the domain's reset falls
    test_mode = 1'b1;
    for (int k = 1; k <= 6; k++)
      edge_check(k, 1'b1, 1'b1, "test mode");
    rst_sync_n = 1'b0;
    for (int k = 1; k <= 6; k++)
      edge_check(k, 1'b1, 1'b1, "test mode with the domain's reset low");
    rst_sync_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    // scan_en opens the gate even while the domain's reset would close it
    @(posedge clk);
    #0.5;
    scan_en = 1'b1;
    rst_sync_n = 1'b0;
    edge_check(1, 1'b1, 1'b1, "scan_en with the domain's reset falling");
    edge_check(2, 1'b1, 1'b0, "scan_en with the domain's reset falling");
    edge_check(3, 1'b1, 1'b0, "scan_en with the domain's reset falling");
    scan_en = 1'b0;
    rst_sync_n = 1'b1;
    if (errors != 0)
      $fatal(1, "UNIT FAIL: %0d checks failed over %0d resets", errors, resets);
    $display("bank clock: %0d resets at phases 0.5 to 7.0 ns, every edge as specified", resets);
    $display("UNIT PASS");
    $finish;
  end

endmodule
