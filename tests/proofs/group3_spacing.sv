module group3_spacing (input logic clk, input logic rst_n, input logic capture_rev);
  logic [10:0] cyc; logic tap_read, resync, ev_slip, turn_start;
  bpr_slot_counter u (.*);
  logic [3:0] hist;
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hist <= '0; else hist <= {hist[2:0], cyc[1:0] == 2'd3};
  always_comb begin
    if (first) assume (!rst_n);
`ifndef BAD
    // phase 3 at most every four cycles
    if (cyc[1:0] == 2'd3) assert (hist[2:0] == 3'b000);
`else
    // bad twin: every five cycles
    if (cyc[1:0] == 2'd3) assert (hist == 4'b0000);
`endif
  end
endmodule
