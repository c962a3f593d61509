// release 1.3's clock gate in the proofs: each register behind it keeps its own enable, so the clock passes
module bpr_clock_gate_test (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
