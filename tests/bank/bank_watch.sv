package bpr_bank_pkg;

  import bpr_pkg::*;
  import bpr_model_pkg::*;

  // banks 0 to 7: column j parity p is 2j + p; banks 8 and 9: tap even and odd
  localparam int BANKS = 10;
  localparam int TAP_EVEN = 8;
  localparam int WORDS = 256;
  localparam int SRAMS = 10;
  localparam int COLUMNS = 4;

  // driven by the bench
  bit [63:0] word [BANKS][WORDS];
  bit written [BANKS][WORDS] = '{default: '{default: 1'b0}};
  int unsigned reads [BANKS] = '{default: 0};
  int unsigned writes [BANKS] = '{default: 0};
  int unsigned srams = 0;
  int unsigned columns = 0;
  int unsigned compared = 0;
  int unsigned failures = 0;

  // a broken bank repeats its fault every slot, so only the first few are printed
  localparam int PRINTED = 8;

  function automatic void flag(string message);
    failures++;
    if (failures <= PRINTED)
      $display("BANK WATCH FAIL %s", message);
  endfunction

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic string bank_name(int bank);
    if (bank == TAP_EVEN)
      return "tap_even";
    if (bank > TAP_EVEN)
      return "tap_odd";
    if (bank % 2)
      return $sformatf("acc_col%0d.acc_odd", bank / 2);
    return $sformatf("acc_col%0d.acc_even", bank / 2);
  endfunction

  // netlist names may be escaped, so only the name's parts are looked for
  function automatic int bank_of(string path);
    int at;
    if (find(path, "tap_even") >= 0)
      return TAP_EVEN;
    if (find(path, "tap_odd") >= 0)
      return TAP_EVEN + 1;
    at = find(path, "acc_col");
    if (at < 0 || at + 7 >= path.len() || path[at + 7] < "0" || path[at + 7] > "3")
      return -1;
    if (find(path, "acc_even") >= 0)
      return 2 * (path[at + 7] - "0");
    if (find(path, "acc_odd") >= 0)
      return 2 * (path[at + 7] - "0") + 1;
    return -1;
  endfunction

  function automatic void forget(int bank);
    for (int a = 0; a < WORDS; a++)
      written[bank][a] = 0;
  endfunction

  // a slot whose word may still be in the pipeline is skipped
  function automatic bit settled(bpr_model m, int slot);
    return ((m.slot_now() - slot + SLOTS) % SLOTS) > 4;
  endfunction

  // every known word of every bank against the model
  function automatic void compare(bpr_model m, string where);
    int slot;
    int column;
    bit [63:0] want;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        slot = 2 * a + b % 2;
        if (!written[b][a] || !settled(m, slot))
          continue;
        if (b >= TAP_EVEN) begin
          if (!m.tap_known[slot])
            continue;
          want = m.tap_word[slot];
        end else begin
          column = b / 2;
          if (!m.sum_known[slot][column])
            continue;
          for (int i = 0; i < 4; i++)
            want[16 * i +: 16] = 16'(m.sums[slot][4 * column + i]);
        end
        compared++;
        if (word[b][a] != want)
          flag($sformatf("%s: %s word %0d (slot %0d) holds %h, the model %h",
                         where, bank_name(b), a, slot, word[b][a], want));
      end
    end
  endfunction

  function automatic void check_bound();
    if (srams != SRAMS)
      flag($sformatf("%0d SRAM macros bound, expected %0d", srams, SRAMS));
    if (columns != COLUMNS)
      flag($sformatf("%0d columns bound, expected %0d", columns, COLUMNS));
  endfunction

  function automatic void report();
    if (failures > PRINTED)
      $display("BANK WATCH FAIL %0d more failures not printed", failures - PRINTED);
    $display("bank watch: %0d SRAMs and %0d columns bound, %0d words compared", srams, columns, compared);
    for (int b = 0; b < BANKS; b++)
      $display("bank watch: %s reads %0d writes %0d", bank_name(b), reads[b], writes[b]);
    if (failures == 0)
      $display("BANK WATCH PASS");
    else
      $display("BANK WATCH FAIL %0d failures, %0d words compared", failures, compared);
  endfunction

endpackage

module bpr_bank_watch (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM
);

  import bpr_bank_pkg::*;

  int bank = -1;
  int reset_edges = 0;
  bit reset_seen = 0;
  int release_edges = 0;
  // accesses of the last three edges, for the write three edges after each read
  bit [3:1] read_seen = '0;
  bit [3:1] write_seen = '0;
  bit [3:1] history = '0;
  logic [7:0] read_address [1:3];

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0)
      flag($sformatf("no bank is named in %m"));
    else
      srams++;
  end

  always @(posedge A_CLK) begin
    if (bank >= 0)
      sample();
  end

  // the bench ends after its last drain, so the banks are quiet here
  final begin
    if (bank == TAP_EVEN) begin
      check_bound();
      compare(bpr_tb.model, "at the end");
      report();
    end
  end

  function automatic void sample();
    bit access;
    bit is_write;
    bit sclk_reset;
    bit in_test;
    sclk_reset = bpr_tb.rst_n !== 1'b1;
    in_test = bpr_tb.in_test;
    access = A_MEN === 1'b1;
    is_write = A_WEN === 1'b1;
    if (in_test) begin
      reset_seen = 0;
      reset_edges = 0;
      release_edges = 0;
      history = '0;
      if (access)
        forget(bank);
      return;
    end
    if (sclk_reset) begin
      reset_edges++;
      reset_seen = 1;
      release_edges = 0;
      history = '0;
      // the first edge may meet the reset's own edge, or the random start
      if (reset_edges > 1 && A_MEN !== 1'b0)
        flag($sformatf("%s has A_MEN %b at %0t while the sclk domain is in reset (edge %0d)", bank_name(bank), A_MEN, $realtime, reset_edges));
      return;
    end
    reset_edges = 0;
    release_edges++;
    if (release_edges <= 2 && A_MEN !== 1'b0)
      flag($sformatf("%s has A_MEN %b at the sclk reset release", bank_name(bank), A_MEN));
    if (!reset_seen)
      return;
    if (A_MEN !== 1'b0 && A_MEN !== 1'b1)
      flag($sformatf("%s has A_MEN %b", bank_name(bank), A_MEN));
    if (access && (A_WEN ^ A_REN) !== 1'b1)
      flag($sformatf("%s access with A_WEN %b and A_REN %b", bank_name(bank), A_WEN, A_REN));
    if (access && A_BM !== {64{1'b1}})
      flag($sformatf("%s access with A_BM %h", bank_name(bank), A_BM));

    if (access && is_write) begin
      writes[bank]++;
      word[bank][A_ADDR] = A_DIN;
      written[bank][A_ADDR] = 1;
      if (bank >= TAP_EVEN && (A_DIN & ~bpr_model_pkg::TAP_WORD_BITS) != 0)
        flag($sformatf("%s word %0d written %h, the bits above the last tap must be 0",
                       bank_name(bank), A_ADDR, A_DIN));
    end else if (access) begin
      reads[bank]++;
    end

    // an accumulator bank writes each word three edges after its read; a read that met a write was dropped
    if (bank < TAP_EVEN && history[3]) begin
      if (read_seen[3] && !(access && is_write && A_ADDR == read_address[3]))
        flag($sformatf("%s read word %0d without its write three edges later",
                       bank_name(bank), read_address[3]));
      if (access && is_write && !(read_seen[3] && A_ADDR == read_address[3]) && !write_seen[3])
        flag($sformatf("%s wrote word %0d with no read three edges before",
                       bank_name(bank), A_ADDR));
    end
    history = {history[2:1], 1'b1};
    read_seen = {read_seen[2:1], access & !is_write};
    write_seen = {write_seen[2:1], access & is_write};
    read_address[3] = read_address[2];
    read_address[2] = read_address[1];
    read_address[1] = A_ADDR;
  endfunction

endmodule

// the column's sums change only with sum_valid
module bpr_col_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        sum_valid,
  input logic [63:0] sum_bins
);

  import bpr_bank_pkg::*;

  logic [63:0] last_bins;
  bit ready = 0;

  initial columns++;

  always @(posedge clk) begin
    if (bpr_tb.in_test || rst_n !== 1'b1) begin
      ready = 0;
    end else begin
      if (ready && sum_bins !== last_bins && sum_valid !== 1'b1)
        flag($sformatf("%m sum_bins changed from %h to %h without sum_valid", last_bins, sum_bins));
      ready = 1;
    end
    last_bins = sum_bins;
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist bpr_bank_watch u_bank_watch (.*);
`ifndef BANK_COLUMN
`define BANK_COLUMN bpr_acc_col
`endif

bind `BANK_COLUMN bpr_col_watch u_col_watch (.clk(clk), .rst_n(rst_n), .sum_valid(sum_valid), .sum_bins(sum_bins));
