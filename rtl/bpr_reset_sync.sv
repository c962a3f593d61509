module bpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic release_sync;

  bpr_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(release_sync)
  );

  // held released in test so that capture does not depend on rst_n
  assign rst_sync_n = test_mode ? 1'b1 : release_sync;

endmodule
