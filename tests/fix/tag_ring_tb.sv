`timescale 1ns / 1ps

// The tag rings (bpr_tag_ring) as the feed (4 entries, read 4 cycles after each write) and the moment unit (8 entries,
// read 8 cycles after each write) use them: each read gives the tag written its delay earlier, for any pattern of
// slot starts, a start in every cycle among them. Random tags, so every bit of every entry is written both ways and
// read; runs of starts in every cycle fill every entry at once. scan_en is 0.
module tag_ring_tb;
  import bpr_pkg::*;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic write;
  tag_t write_tag;
  logic [8:1] delay = '0;
  tag_t feed_tag;
  tag_t mom_tag;

  bpr_tag_ring #(.DEPTH(4)) u_feed_ring (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .write(write), .write_tag(write_tag), .read(delay[4]),
    .read_tag(feed_tag));
  bpr_tag_ring #(.DEPTH(8)) u_mom_ring (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .write(write), .write_tag(write_tag), .read(delay[8]),
    .read_tag(mom_tag));

  // the tags written, by cycle
  tag_t written [CYCLES + 16];
  int   cycle = 0;
  int   errors = 0;
  int   reads [2] = '{0, 0};
  int   max_waiting = 0;
  // per ring and entry (entries are read in order), the bits read as 1 and as 0
  bit [33:0] ones [2][8];
  bit [33:0] zeros [2][8];
  int   mode = 0;
  int   mode_left = 0;

  function automatic void check(int which, tag_t got, tag_t want, int at);
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("UNIT FAIL: %s ring read at cycle %0d gives %h, the tag written %0d cycles before is %h",
                 which == 0 ? "feed" : "moment", at, got, which == 0 ? 4 : 8, want);
    end else begin
      ones[which][reads[which] % (which == 0 ? 4 : 8)] |= got;
      zeros[which][reads[which] % (which == 0 ? 4 : 8)] |= ~got;
      reads[which]++;
    end
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // stimulus after each edge: runs of starts in every cycle, starts every 2 to 3 cycles, and starts every 4 cycles
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      int waiting;
      if (mode_left == 0) begin
        mode = $urandom_range(0, 3);
        mode_left = $urandom_range(1, 24);
      end
      mode_left--;
      case (mode)
        0: write = 1'b1;
        1: write = (cycle % 2) == 0;
        2: write = $urandom_range(0, 2) == 0;
        default: write = (cycle % 4) == 0;
      endcase
      write_tag = tag_t'({$urandom, $urandom});
      written[cycle] = write_tag;
      waiting = $countones(delay[7:1]) + write;
      if (waiting > max_waiting)
        max_waiting = waiting;
    end else begin
      write = 1'b0;
      write_tag = '0;
    end
  end

  // reads are combinational in the cycle of delay[d]; the write in that cycle goes in at the edge that ends it
  always @(negedge clk) begin
    if (rst_n) begin
      if (delay[4])
        check(0, feed_tag, written[cycle - 4], cycle);
      if (delay[8])
        check(1, mom_tag, written[cycle - 8], cycle);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      delay <= {delay[7:1], write};
      cycle <= cycle + 1;
    end
  end

  function automatic bit all_bits_both_ways();
    for (int e = 0; e < 4; e++)
      if (ones[0][e] != '1 || zeros[0][e] != '1)
        return 1'b0;
    for (int e = 0; e < 8; e++)
      if (ones[1][e] != '1 || zeros[1][e] != '1)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    bit bad;
    wait (cycle == CYCLES);
    @(negedge clk);
    bad = errors != 0;
    if (reads[0] < 1000 || reads[1] < 1000) begin
      $display("UNIT FAIL: only %0d and %0d reads checked", reads[0], reads[1]);
      bad = 1'b1;
    end
    if (max_waiting < 8) begin
      $display("UNIT FAIL: at most %0d starts waited at once, so the eighth entry was never full", max_waiting);
      bad = 1'b1;
    end
    if (!all_bits_both_ways()) begin
      $display("UNIT FAIL: a bit of an entry was never read both ways");
      bad = 1'b1;
    end
    if (bad)
      $fatal(1, "UNIT FAIL: %0d reads wrong", errors);
    $display("tag rings: %0d feed reads and %0d moment reads over %0d cycles, up to %0d starts waiting at once, every bit of every entry read as 0 and as 1, each read the tag written its delay before",
             reads[0], reads[1], CYCLES, max_waiting);
    $display("UNIT PASS");
    $finish;
  end

endmodule
