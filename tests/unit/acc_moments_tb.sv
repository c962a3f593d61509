`timescale 1ns / 1ps

module acc_moments_tb;
  import bpr_pkg::*;

  localparam int SLOTS_PER_TURN = 512;
  localparam int TURNS = 23;
  localparam int CYCLES = TURNS * SLOTS_PER_TURN * 4;
  localparam int TAIL = 64;

  // cycles from a slot's phase 0 at y to the edge that registers its record
  localparam int RECORD_LATENCY = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  int errors = 0;

  // reference model
  typedef struct {
    int charge;
    int m1;
    int m2;
    int peak;
    int peak_val;
    int width;
  } moments_t;

  function automatic moments_t model_moments(input int sums[16]);
    moments_t result;
    int first;
    int last;
    result.charge = 0;
    result.m1 = 0;
    result.m2 = 0;
    result.peak = 0;
    result.peak_val = sums[0];
    for (int b = 0; b < 16; b++) begin
      result.charge += sums[b];
      result.m1 += b * sums[b];
      result.m2 += b * b * sums[b];
      if (sums[b] > result.peak_val) begin
        result.peak = b;
        result.peak_val = sums[b];
      end
    end
    first = -1;
    last = -1;
    for (int b = 0; b < 16; b++) begin
      if (2 * sums[b] >= result.peak_val) begin
        if (first < 0) begin
          first = b;
        end
        last = b;
      end
    end
    result.width = (result.peak_val <= 0 || first < 0) ? 0 : last - first + 1;
    return result;
  endfunction

  function automatic logic [63:0] pack_sums(input int sums[16], input int column);
    logic [63:0] word;
    for (int i = 0; i < 4; i++) begin
      word[16*i +: 16] = 16'(sums[4*column + i]);
    end
    return word;
  endfunction

  // directed bin patterns, one per slot class
  function automatic int pattern_bin(input int kind, input int bin, input int window_turns);
    case (kind)
      0: return -2048;
      1: return 2047;
      2: return (bin == 3 || bin == 11) ? 900 : -30;
      3: return (bin == 13) ? 1500 : ((bin == 12 || bin == 14) ? 750 : -400);
      4: return (bin == 7) ? 50 : -100;
      5: begin
        if (window_turns != 1) begin
          return (bin == 9) ? 101 : -1;
        end
        if (bin == 9) begin
          return 101;
        end
        if (bin == 2) begin
          return 51;
        end
        if (bin == 15) begin
          return 50;
        end
        return -3;
      end
      6: return 0;
      7: return (bin == 5 || bin == 6 || bin == 10) ? 2000 : 1999;
      default: return 0;
    endcase
  endfunction

  // stimulus, built before the run
  tag_t        stim_tag [CYCLES + TAIL];
  logic        stim_valid [CYCLES + TAIL];
  logic [47:0] stim_bins [CYCLES + TAIL];
  logic        stim_sat [CYCLES + TAIL];
  logic        stim_host [CYCLES + TAIL];
  int          event_count_sat [CYCLES + TAIL + 1];
  int          event_count_host [CYCLES + TAIL + 1];

  logic [127:0] expected_records [$];
  logic [63:0]  expected_sums [4][$];

  int window_seq_of_turn [TURNS];
  int window_open_of_turn [TURNS];
  int window_first_of_turn [TURNS];
  int window_last_of_turn [TURNS];
  int window_slip_of_turn [TURNS];
  int window_start_turn [TURNS];

  task automatic plan_windows();
    for (int t = 0; t < TURNS; t++) begin
      window_open_of_turn[t] = 0;
      window_first_of_turn[t] = 0;
      window_last_of_turn[t] = 0;
      window_slip_of_turn[t] = 0;
      window_seq_of_turn[t] = 0;
      window_start_turn[t] = t;
    end
    // 1-turn windows in turns 1 and 2, the second with a slip
    for (int t = 1; t <= 2; t++) begin
      window_open_of_turn[t] = 1;
      window_first_of_turn[t] = 1;
      window_last_of_turn[t] = 1;
      window_seq_of_turn[t] = t;
    end
    window_slip_of_turn[2] = 1;
    // a 16-turn window in turns 3 to 18
    for (int t = 3; t <= 18; t++) begin
      window_open_of_turn[t] = 1;
      window_first_of_turn[t] = (t == 3);
      window_last_of_turn[t] = (t == 18);
      window_seq_of_turn[t] = 3;
      window_start_turn[t] = 3;
    end
    // a 2-turn window in turns 20 and 21
    for (int t = 20; t <= 21; t++) begin
      window_open_of_turn[t] = 1;
      window_first_of_turn[t] = (t == 20);
      window_last_of_turn[t] = (t == 21);
      window_seq_of_turn[t] = 4;
      window_start_turn[t] = 20;
    end
  endtask

  task automatic build_stimulus();
    int sums [SLOTS_PER_TURN][16];
    int bin_values [16];
    int kind;
    int window_turns;
    int cycle;
    int phase0_cycle;
    int window_cycle;
    int sat_seen;
    int host_seen;
    int record_edge;
    int start_edge;
    logic [3:0] flags;
    moments_t expected;
    logic [63:0] beat0;
    logic [63:0] beat1;

    for (int c = 0; c < CYCLES + TAIL; c++) begin
      stim_tag[c] = '0;
      stim_valid[c] = 1'b0;
      stim_bins[c] = '0;
      stim_sat[c] = 1'b0;
      stim_host[c] = 1'b0;
    end

    // events: a host write part-way through the first 1-turn window, a tap
    // saturation early in the 16-turn window, and one in the idle turn 19
    stim_host[1 * 2048 + 800 + RECORD_LATENCY] = 1'b1;
    stim_sat[4 * 2048 + 100 + RECORD_LATENCY] = 1'b1;
    stim_sat[19 * 2048 + 500] = 1'b1;
    stim_host[21 * 2048 + 4 * 300 + RECORD_LATENCY] = 1'b1;
    // one cycle after slot 300's record is built, so slot 301 is the first to carry it
    stim_sat[2 * 2048 + 4 * 300 + RECORD_LATENCY + 1] = 1'b1;

    event_count_sat[0] = 0;
    event_count_host[0] = 0;
    for (int c = 0; c < CYCLES + TAIL; c++) begin
      event_count_sat[c + 1] = event_count_sat[c] + int'(stim_sat[c]);
      event_count_host[c + 1] = event_count_host[c] + int'(stim_host[c]);
    end

    for (int t = 0; t < TURNS; t++) begin
      window_turns = (window_seq_of_turn[t] == 3) ? 16 : ((window_seq_of_turn[t] == 4) ? 2 : 1);
      window_cycle = window_start_turn[t] * 2048;
      for (int s = 0; s < SLOTS_PER_TURN; s++) begin
        kind = s % 13;
        for (int b = 0; b < 16; b++) begin
          if (kind < 8) begin
            bin_values[b] = pattern_bin(kind, b, window_turns);
          end else begin
            bin_values[b] = $signed(12'($urandom));
          end
        end
        for (int b = 0; b < 16; b++) begin
          if (window_first_of_turn[t]) begin
            sums[s][b] = bin_values[b];
          end else begin
            sums[s][b] += bin_values[b];
          end
        end
        phase0_cycle = (t * SLOTS_PER_TURN + s) * 4;
        for (int p = 0; p < 4; p++) begin
          cycle = phase0_cycle + p;
          stim_valid[cycle] = 1'b1;
          stim_tag[cycle].slot = 9'(s);
          stim_tag[cycle].phase = 2'(p);
          stim_tag[cycle].turn_start = (s == 0) && (p == 0);
          stim_tag[cycle].win_open = 1'(window_open_of_turn[t]);
          stim_tag[cycle].acc_first = 1'(window_first_of_turn[t]);
          stim_tag[cycle].acc_last = 1'(window_last_of_turn[t]);
          stim_tag[cycle].win_seq = 6'(window_seq_of_turn[t]);
          stim_tag[cycle].turn = 12'(t);
          stim_tag[cycle].slip = 1'(window_slip_of_turn[t]);
          for (int i = 0; i < 4; i++) begin
            stim_bins[cycle][12*i +: 12] = 12'(bin_values[4*p + i]);
          end
        end
        if (window_open_of_turn[t] && window_last_of_turn[t]) begin
          for (int j = 0; j < 4; j++) begin
            expected_sums[j].push_back(pack_sums(sums[s], j));
          end
          expected = model_moments(sums[s]);
          record_edge = phase0_cycle + RECORD_LATENCY;
          start_edge = window_cycle + RECORD_LATENCY;
          sat_seen = event_count_sat[record_edge + 1] - event_count_sat[start_edge];
          host_seen = event_count_host[record_edge + 1] - event_count_host[start_edge];
          flags = '0;
          flags[FLAG_SLIP] = 1'(window_slip_of_turn[t]);
          flags[FLAG_TAP_SAT] = sat_seen > 0;
          flags[FLAG_HOST_WRITE] = host_seen > 0;
          beat0 = {9'(s), 6'(window_seq_of_turn[t]), 4'(expected.peak), 5'(expected.width), flags,
                   20'(expected.charge), 16'(expected.peak_val)};
          beat1 = {24'(expected.m1), 28'(expected.m2), 12'(t)};
          expected_records.push_back({beat0, beat1});
        end
      end
    end
  endtask

  // chain: feed, four columns, moments, record
  logic        y_valid_early;
  tag_t        y_tag_early;
  logic        y_valid;
  logic [47:0] y_bins;
  tag_t        y_tag;
  logic        ev_tap_sat;
  logic        ev_host_write;

  logic [3:0]       col_rd_en;
  logic [7:0]       col_rd_addr;
  logic             col_rd_par;
  logic [3:0]       col_y_valid;
  logic [47:0]      col_y_bins;
  logic             col_acc_first;
  logic             col_acc_last;
  logic [3:0]       col_sum_valid;
  logic [3:0][63:0] col_sum_bins;
  logic [3:0]       col_scan_out;

  logic        mom_in_start;
  tag_t        mom_in_tag;
  logic        mom_in_valid;
  logic [1:0]  mom_in_group;
  logic [63:0] mom_in_sums;

  logic        mom_start;
  tag_t        mom_tag;
  logic        mom_valid;
  logic [19:0] mom_charge;
  logic [23:0] mom_m1;
  logic [27:0] mom_m2;
  logic [3:0]  mom_peak;
  logic [15:0] mom_peak_val;
  logic [4:0]  mom_width;

  logic         rec_valid;
  logic [127:0] rec_data;

  bpr_acc_feed u_feed (
    .clk(clk),
    .rst_n(rst_n),
    .y_valid_early(y_valid_early),
    .y_tag_early(y_tag_early),
    .y_valid(y_valid),
    .y_bins(y_bins),
    .y_tag(y_tag),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_par(col_rd_par),
    .col_y_valid(col_y_valid),
    .col_y_bins(col_y_bins),
    .col_acc_first(col_acc_first),
    .col_acc_last(col_acc_last),
    .col_sum_valid(col_sum_valid),
    .col_sum_bins(col_sum_bins),
    .mom_start(mom_in_start),
    .mom_tag(mom_in_tag),
    .mom_valid(mom_in_valid),
    .mom_group(mom_in_group),
    .mom_sums(mom_in_sums)
  );

  for (genvar j = 0; j < 4; j++) begin : g_col
    bpr_acc_col u_acc_col (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .scan_in(1'b0),
      .scan_out(col_scan_out[j]),
      .rd_en(col_rd_en[j]),
      .rd_addr(col_rd_addr),
      .rd_par(col_rd_par),
      .y_valid(col_y_valid[j]),
      .y_bins(col_y_bins),
      .acc_first(col_acc_first),
      .acc_last(col_acc_last),
      .sum_valid(col_sum_valid[j]),
      .sum_bins(col_sum_bins[j])
    );
  end

  bpr_moments u_moments (
    .clk(clk),
    .rst_n(rst_n),
    .in_start(mom_in_start),
    .in_tag(mom_in_tag),
    .in_valid(mom_in_valid),
    .in_group(mom_in_group),
    .in_sums(mom_in_sums),
    .out_start(mom_start),
    .out_tag(mom_tag),
    .out_valid(mom_valid),
    .out_charge(mom_charge),
    .out_m1(mom_m1),
    .out_m2(mom_m2),
    .out_peak(mom_peak),
    .out_peak_val(mom_peak_val),
    .out_width(mom_width)
  );

  bpr_record u_record (
    .clk(clk),
    .rst_n(rst_n),
    .mom_start(mom_start),
    .mom_tag(mom_tag),
    .mom_valid(mom_valid),
    .mom_charge(mom_charge),
    .mom_m1(mom_m1),
    .mom_m2(mom_m2),
    .mom_peak(mom_peak),
    .mom_peak_val(mom_peak_val),
    .mom_width(mom_width),
    .ev_tap_sat(ev_tap_sat),
    .ev_host_write(ev_host_write),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // moment unit alone, over the full 16-bit range
  localparam int DIRECT_SLOTS = 700;

  logic        direct_start;
  tag_t        direct_tag;
  logic        direct_valid;
  logic [1:0]  direct_group;
  logic [63:0] direct_sums;

  logic        direct_out_start;
  tag_t        direct_out_tag;
  logic        direct_out_valid;
  logic [19:0] direct_charge;
  logic [23:0] direct_m1;
  logic [27:0] direct_m2;
  logic [3:0]  direct_peak;
  logic [15:0] direct_peak_val;
  logic [4:0]  direct_width;

  bpr_moments u_moments_direct (
    .clk(clk),
    .rst_n(rst_n),
    .in_start(direct_start),
    .in_tag(direct_tag),
    .in_valid(direct_valid),
    .in_group(direct_group),
    .in_sums(direct_sums),
    .out_start(direct_out_start),
    .out_tag(direct_out_tag),
    .out_valid(direct_out_valid),
    .out_charge(direct_charge),
    .out_m1(direct_m1),
    .out_m2(direct_m2),
    .out_peak(direct_peak),
    .out_peak_val(direct_peak_val),
    .out_width(direct_width)
  );

  logic [127:0] direct_expected [$];
  tag_t         direct_expected_tag [$];

  function automatic int direct_sum(input int slot, input int bin);
    int kind;
    kind = slot % 12;
    case (kind)
      0: return -32768;
      1: return 32767;
      2: return (bin == 0 || bin == 15) ? 32767 : -32768;
      3: return (bin == 6 || bin == 9) ? 1234 : 617;
      4: return (bin == 11) ? 3 : -5000;
      5: return (bin == 1) ? 1 : 0;
      6: return (bin == 14) ? -1 : -2;
      7: return (bin % 2 == 1) ? 20001 : 10001;
      default: return $signed(16'($urandom));
    endcase
  endfunction

  task automatic run_direct();
    int sums [16];
    moments_t expected;
    tag_t tag;
    logic open_only;
    for (int s = 0; s < DIRECT_SLOTS; s++) begin
      for (int b = 0; b < 16; b++) begin
        sums[b] = direct_sum(s, b);
      end
      tag = tag_t'(34'({$urandom, $urandom}));
      open_only = (s % 17) == 5;
      if (!open_only) begin
        expected = model_moments(sums);
        direct_expected.push_back({12'(expected.peak), 12'(expected.width), 32'(expected.charge),
                                   24'(expected.m1), 32'(expected.m2), 16'(expected.peak_val)});
      end
      direct_expected_tag.push_back(tag);
      for (int g = 0; g < 4; g++) begin
        @(negedge clk);
        direct_start <= g == 0;
        direct_tag <= (g == 0) ? tag : tag_t'(34'({$urandom, $urandom}));
        direct_valid <= !open_only;
        direct_group <= 2'(g);
        for (int i = 0; i < 4; i++) begin
          direct_sums[16*i +: 16] <= 16'(sums[4*g + i]);
        end
      end
    end
    @(negedge clk);
    direct_start <= 1'b0;
    direct_valid <= 1'b0;
  endtask

  int direct_checked = 0;
  int direct_tags_checked = 0;

  always @(negedge clk) begin
    logic [127:0] expected;
    logic [127:0] got;
    tag_t expected_tag;
    if (rst_n && direct_out_start) begin
      if (direct_expected_tag.size() == 0) begin
        $error("direct moments: slot start with no slot sent");
        errors++;
      end else begin
        expected_tag = direct_expected_tag.pop_front();
        if (direct_out_tag !== expected_tag) begin
          $error("direct moments: tag %h, expected %h", direct_out_tag, expected_tag);
          errors++;
        end
        direct_tags_checked++;
      end
    end
    if (rst_n && direct_out_valid) begin
      got = {12'(direct_peak), 12'(direct_width), 32'($signed(direct_charge)), direct_m1,
             32'($signed(direct_m2)), direct_peak_val};
      if (direct_expected.size() == 0) begin
        $error("direct moments: result with no slot sent");
        errors++;
      end else begin
        expected = direct_expected.pop_front();
        if (got !== expected) begin
          $error("direct moments: result %h, expected %h", got, expected);
          errors++;
        end
        direct_checked++;
      end
    end
  end

  // chain checks
  int sums_checked = 0;
  int records_checked = 0;

  always @(negedge clk) begin
    logic [63:0] expected;
    if (rst_n) begin
      for (int j = 0; j < 4; j++) begin
        if (col_sum_valid[j]) begin
          if (expected_sums[j].size() == 0) begin
            $error("column %0d: sums with none expected", j);
            errors++;
          end else begin
            expected = expected_sums[j].pop_front();
            if (col_sum_bins[j] !== expected) begin
              $error("column %0d: sums %h, expected %h", j, col_sum_bins[j], expected);
              errors++;
            end
            sums_checked++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    logic [127:0] expected;
    if (rst_n && rec_valid) begin
      if (expected_records.size() == 0) begin
        $error("record with none expected: %h", rec_data);
        errors++;
      end else begin
        expected = expected_records.pop_front();
        if (rec_data !== expected) begin
          $error("record slot %0d: %h, expected %h", rec_data[127:119], rec_data, expected);
          errors++;
        end
        records_checked++;
      end
    end
  end

  // one access per bank and cycle, and the bank is enabled only for an access
  int bank_accesses = 0;

  for (genvar j = 0; j < 4; j++) begin : g_bank_check
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_col[j].u_acc_col.even_enable === 1'bx || g_col[j].u_acc_col.odd_enable === 1'bx) begin
          $error("column %0d: unknown bank enable", j);
          errors++;
        end
        if (col_scan_out[j] !== 1'b0) begin
          $error("column %0d: scan_out is not 0 before stitching", j);
          errors++;
        end
        bank_accesses += int'(g_col[j].u_acc_col.even_enable) + int'(g_col[j].u_acc_col.odd_enable);
      end
    end
  end

  // a read that meets its bank's write, as after a marker error
  logic        hazard_rd_en;
  logic [7:0]  hazard_rd_addr;
  logic        hazard_rd_par;
  logic        hazard_y_valid;
  logic [47:0] hazard_y_bins;
  logic        hazard_first;
  logic        hazard_last;
  logic        hazard_sum_valid;
  logic [63:0] hazard_sum_bins;
  logic        hazard_scan_out;
  int          hazard_accesses = 0;
  int          hazard_sums_checked = 0;
  logic [63:0] hazard_expected [$];

  bpr_acc_col u_acc_col_hazard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(hazard_scan_out),
    .rd_en(hazard_rd_en),
    .rd_addr(hazard_rd_addr),
    .rd_par(hazard_rd_par),
    .y_valid(hazard_y_valid),
    .y_bins(hazard_y_bins),
    .acc_first(hazard_first),
    .acc_last(hazard_last),
    .sum_valid(hazard_sum_valid),
    .sum_bins(hazard_sum_bins)
  );

  always @(posedge clk) begin
    if (rst_n) begin
      hazard_accesses += int'(u_acc_col_hazard.even_enable) + int'(u_acc_col_hazard.odd_enable);
    end
  end

  always @(negedge clk) begin
    logic [63:0] expected;
    if (rst_n && hazard_sum_valid) begin
      if (hazard_expected.size() == 0) begin
        $error("hazard column: sums with none expected");
        errors++;
      end else begin
        expected = hazard_expected.pop_front();
        if (hazard_sum_bins !== expected) begin
          $error("hazard column: sums %h, expected %h", hazard_sum_bins, expected);
          errors++;
        end
        hazard_sums_checked++;
      end
    end
  end

  function automatic logic [47:0] hazard_bins(input int base);
    logic [47:0] word;
    for (int i = 0; i < 4; i++) begin
      word[12*i +: 12] = 12'(base + 37 * i - 60);
    end
    return word;
  endfunction

  function automatic logic [63:0] hazard_add(input logic [63:0] sums, input logic [47:0] bin_word);
    logic [63:0] word;
    for (int i = 0; i < 4; i++) begin
      word[16*i +: 16] = 16'($signed(sums[16*i +: 16]) + $signed(bin_word[12*i +: 12]));
    end
    return word;
  endfunction

  // one slot: strobe in one cycle, bins in the next
  task automatic hazard_slot(input int word, input logic [47:0] bin_word, input logic first, input logic last,
                             input int gap);
    @(negedge clk);
    hazard_rd_en <= 1'b1;
    hazard_rd_addr <= 8'(word);
    hazard_rd_par <= 1'b0;
    hazard_y_valid <= 1'b0;
    @(negedge clk);
    hazard_rd_en <= 1'b0;
    hazard_y_valid <= 1'b1;
    hazard_y_bins <= bin_word;
    hazard_first <= first;
    hazard_last <= last;
    repeat (gap) begin
      @(negedge clk);
      hazard_y_valid <= 1'b0;
    end
  endtask

  task automatic run_hazard();
    logic [47:0] bins_a1;
    logic [47:0] bins_b1;
    logic [47:0] bins_b2;
    logic [47:0] bins_a2;
    logic [47:0] bins_b3;
    bins_a1 = hazard_bins(500);
    bins_b1 = hazard_bins(-700);
    bins_b2 = hazard_bins(321);
    bins_a2 = hazard_bins(-1000);
    bins_b3 = hazard_bins(1200);
    // first turn of slots 10 and 20, both even, 8 cycles apart
    hazard_slot(5, bins_a1, 1'b1, 1'b0, 6);
    hazard_slot(10, bins_b1, 1'b1, 1'b0, 6);
    // slot 10, then slot 20 three cycles later: its read meets slot 10's write and is dropped
    hazard_slot(5, bins_a2, 1'b0, 1'b0, 1);
    hazard_slot(10, bins_b2, 1'b0, 1'b0, 6);
    // last turn: slot 10 has both turns, slot 20 only its bins from the dropped read on
    hazard_slot(5, bins_a1, 1'b0, 1'b1, 6);
    hazard_slot(10, bins_b3, 1'b0, 1'b1, 6);
    repeat (8) @(negedge clk);
  endtask

  // drive the chain
  initial begin
    y_valid_early = 1'b0;
    y_tag_early = '0;
    y_valid = 1'b0;
    y_bins = '0;
    y_tag = '0;
    ev_tap_sat = 1'b0;
    ev_host_write = 1'b0;
    direct_start = 1'b0;
    direct_tag = '0;
    direct_valid = 1'b0;
    direct_group = '0;
    direct_sums = '0;
    hazard_rd_en = 1'b0;
    hazard_rd_addr = '0;
    hazard_rd_par = 1'b0;
    hazard_y_valid = 1'b0;
    hazard_y_bins = '0;
    hazard_first = 1'b0;
    hazard_last = 1'b0;

    plan_windows();
    // slot 10 adds three turns; slot 20 restarts at its dropped read
    hazard_expected.push_back(hazard_add(hazard_add(hazard_add('0, hazard_bins(500)), hazard_bins(-1000)),
                                         hazard_bins(500)));
    hazard_expected.push_back(hazard_add(hazard_add('0, hazard_bins(321)), hazard_bins(1200)));
    build_stimulus();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      run_direct();
      run_hazard();
    join_none

    for (int c = 0; c < CYCLES + TAIL; c++) begin
      y_valid <= stim_valid[c];
      y_tag <= stim_tag[c];
      y_bins <= stim_bins[c];
      y_valid_early <= (c + 1 < CYCLES + TAIL) ? stim_valid[c + 1] : 1'b0;
      y_tag_early <= (c + 1 < CYCLES + TAIL) ? stim_tag[c + 1] : '0;
      ev_tap_sat <= stim_sat[c];
      ev_host_write <= stim_host[c];
      @(negedge clk);
    end

    if (expected_records.size() != 0) begin
      $error("%0d records never came", expected_records.size());
      errors++;
    end
    for (int j = 0; j < 4; j++) begin
      if (expected_sums[j].size() != 0) begin
        $error("column %0d: %0d sums never came", j, expected_sums[j].size());
        errors++;
      end
    end
    if (direct_expected.size() != 0 || direct_expected_tag.size() != 0) begin
      $error("direct moments: %0d results and %0d tags never came", direct_expected.size(), direct_expected_tag.size());
      errors++;
    end
    // 20 open turns of 512 slots, 4 reads and 4 writes a slot
    if (bank_accesses != 20 * 512 * 8) begin
      $error("bank accesses %0d, expected %0d", bank_accesses, 20 * 512 * 8);
      errors++;
    end
    // 6 slots of a read and a write each, less the dropped read
    if (hazard_accesses != 11 || hazard_sums_checked != 2 || hazard_expected.size() != 0) begin
      $error("hazard column: %0d accesses, %0d sums checked, %0d missing", hazard_accesses, hazard_sums_checked,
             hazard_expected.size());
      errors++;
    end
    if (records_checked != 4 * 512 || sums_checked != 4 * 4 * 512 || direct_checked == 0) begin
      $error("checked %0d records, %0d column sums, %0d direct results", records_checked, sums_checked, direct_checked);
      errors++;
    end

    $display("records %0d, column sums %0d, direct results %0d, direct tags %0d, bank accesses %0d, hazard accesses %0d",
             records_checked, sums_checked, direct_checked, direct_tags_checked, bank_accesses, hazard_accesses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(20 * 1000 * 1000);
    $error("watchdog");
    $fatal(1);
  end

endmodule
