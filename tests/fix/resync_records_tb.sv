`timescale 1ns / 1ps

// Records of a window closed by resynchronizations that come close together.
// Window N's last turn starts at an on-time marker M. It is closed by:
// - a marker held for 2 or 3 cycles that comes on time or 1 to 3 cycles early (win_len 1);
// - two one-cycle markers 2 or 3 cycles apart, the first on time (win_len 1);
// - two one-cycle markers at M + 2046 and M + 2047 (win_len 3).
// Every later marker comes on time, 2048 cycles after the one before.
// The expected records follow from the interface's rules alone: each window sends, on its last turn, one record for
// each slot that the turn holds whole, in slot order, labelled with its slot, its window and its last turn. A turn of
// 1 to 3 cycles holds no whole slot. The bench compares the record stream, from window N's slot 0 to the end of the
// first later window that sends records, with that list: slot, win_seq, turn and flags of every record, and the
// payload (charge, moments, peak, width, peak value) of window N's records and, with win_len 1, of the later window's
// records but slot 0's, against the same slot's record of window N-1, whose turns have the same samples and taps.
// Flag 1 is 0 in window N and 1 in the later window, which a resynchronization opened; flags 0, 2 and 3 are 0.
module resync_records_tb;

  import bpr_pkg::*;

  localparam int TURN = 2048;
  localparam int BINS = 16;
  localparam int HISTORY = NTAPS - 1;
  localparam int OUT_SHIFT = 4;
  // records of a window's last turn are all out this many cycles after that turn ends
  localparam int DRAIN = 300;
  localparam int MAX_MARKERS = 3;

  typedef struct {
    int        slot;
    int        win_seq;
    bit [3:0]  flags;
    int        turn;
    bit [63:0] payload0;
    bit [63:0] payload1;
    int        cycle;
  } record_t;

  typedef struct {
    int slot;
    int win_seq;
    int turn;
    bit flag1;
    bit check_payload;
  } expected_t;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] adc_data = '0;
  logic        adc_rev = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  bpr_top dut (
    .sclk(sclk),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_dom(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #3.75 sclk = ~sclk;
  always #5.0 cclk = ~cclk;

  string case_failures[$];
  int cases_run = 0;

  function automatic void fail(string what);
    $display("UNIT FAIL: %s", what);
    $fatal(1, "resync_records_tb: %s", what);
  endfunction

  // ADC source
  // cycle counts sclk cycles; each cycle's samples and marker appear 1 ns after its rising edge. A marker comes when
  // the bench's own turn position wraps, and in each cycle of extra[]; either sets the position to 0.
  int cycle = -1;
  int pos = TURN - 120;
  int extra[MAX_MARKERS] = '{-1, -1, -1};
  int last_marker = -1;
  int marker_count = 0;

  function automatic bit loaded_slot(int slot);
    return (slot % 8) == 0 || (slot % 8) == 3;
  endfunction

  // loaded slots get a pulse in bins 0-11 and zeros in the last NTAPS-1 bins, so no unloaded slot sees a nonzero
  // sample in its filter and its unknown taps change nothing
  function automatic int sample_value(int slot, int bin);
    int centre;
    int value;
    if (!loaded_slot(slot) || bin >= BINS - HISTORY)
      return 0;
    centre = 2 + (slot / 8) % 8;
    value = 40 + (slot % 5) * 6 - 10 * ((bin > centre) ? bin - centre : centre - bin);
    return (value > 0) ? value : 0;
  endfunction

  always @(posedge sclk) begin
    bit rev;
    bit [31:0] data;
    #1.0;
    cycle++;
    pos++;
    rev = 1'b0;
    if (pos == TURN) begin
      pos = 0;
      rev = 1'b1;
    end
    foreach (extra[i])
      if (cycle == extra[i]) begin
        pos = 0;
        rev = 1'b1;
      end
    if (rev) begin
      last_marker = cycle;
      marker_count++;
    end
    for (int i = 0; i < 4; i++)
      data[8*i +: 8] = 8'(sample_value(pos >> 2, 4 * (pos & 3) + i));
    adc_data = data;
    adc_rev = rev;
  end

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(posedge sclk);
  endtask

  // record stream: beat 0 then beat 1, sampled away from the cclk edge
  record_t records[$];
  bit [63:0] first_beat;
  bit have_first = 1'b0;

  always @(negedge cclk) begin
    record_t r;
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!have_first) begin
        if (m_axis_tlast !== 1'b0)
          fail($sformatf("m_axis_tlast %b on beat 0 at %0t", m_axis_tlast, $time));
        first_beat = m_axis_tdata;
        have_first = 1'b1;
      end else begin
        if (m_axis_tlast !== 1'b1)
          fail($sformatf("m_axis_tlast %b on beat 1 at %0t", m_axis_tlast, $time));
        r.slot = int'(first_beat[63:55]);
        r.win_seq = int'(first_beat[54:49]);
        r.flags = first_beat[39:36];
        r.turn = int'(m_axis_tdata[11:0]);
        r.payload0 = first_beat;
        r.payload0[54:49] = '0;
        r.payload0[39:36] = '0;
        r.payload1 = m_axis_tdata;
        r.payload1[11:0] = '0;
        r.cycle = cycle;
        records.push_back(r);
        have_first = 1'b0;
      end
    end
  end

  // register port: the request holds until reg_ack and drops in the cycle after it
  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(posedge cclk);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cclk);
      waited++;
      if (waited > 70)
        fail($sformatf("no reg_ack within 70 cclk cycles at address 0x%02h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(posedge cclk);
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  function automatic bit [31:0] ctrl_value(int win_len);
    bit [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[11:8] = 4'(win_len - 1);
    value[15:12] = 4'(OUT_SHIFT);
    return value;
  endfunction

  // CTRL takes effect at the next turn start, so the write must reach sclk before it
  task automatic write_ctrl(bit [31:0] value);
    bit [31:0] status;
    bit pending;
    reg_write(ADDR_CTRL, value);
    pending = 1'b1;
    for (int i = 0; i < 40 && pending; i++) begin
      reg_read(ADDR_STATUS, status);
      pending = status[ST_CTRL_PENDING];
    end
    if (pending)
      fail($sformatf("STATUS.ctrl_pending still 1 after CTRL 0x%08h", value));
  endtask

  function automatic bit [63:0] with_tap(bit [63:0] word, int k, int value);
    word[12*k +: 12] = 12'(value);
    return word;
  endfunction

  function automatic bit [63:0] plain_taps(int slot);
    bit [63:0] word;
    word = '0;
    word = with_tap(word, 0, 24 - (slot % 5) * 8);
    word = with_tap(word, 1, -40 + (slot % 3) * 16);
    word = with_tap(word, CENTER, 256 + (slot % 7) * 16);
    word = with_tap(word, 3, -32 + (slot % 4) * 8);
    word = with_tap(word, 4, 16 - (slot % 6) * 4);
    return word;
  endfunction

  task automatic tap_write(int slot, bit [63:0] word);
    bit [31:0] command;
    reg_write(ADDR_TAP_SLOT, 32'(slot));
    reg_write(ADDR_TAP_LO, word[31:0]);
    reg_write(ADDR_TAP_HI, word[63:32]);
    reg_write(ADDR_TAP_CMD, 32'h1);
    reg_read(ADDR_TAP_CMD, command);
    if (command[1:0] != 2'b01)
      fail($sformatf("TAP_CMD reads 0x%0h after a write to slot %0d, want bit 0 = 1 and bit 1 = 0", command, slot));
  endtask

  function automatic string record_text(record_t r);
    return $sformatf("slot %0d win_seq %0d turn %0d flags %b", r.slot, r.win_seq, r.turn, r.flags);
  endfunction

  function automatic string expected_text(expected_t e);
    return $sformatf("slot %0d win_seq %0d turn %0d flag1 %b", e.slot, e.win_seq, e.turn, e.flag1);
  endfunction

  // One case. markers[] are the cycles of the closing markers, relative to M, in order; win_len is in force.
  // Window N's last turn starts at an on-time marker M, found as the first marker whose turn sends a slot 0 record.
  task automatic run_case(string name, int win_len, int offsets[$]);
    int m;
    int r0;
    int found;
    int starts[$];
    int lengths[$];
    int last;
    int win_n;
    int turn_n;
    int ref_first;
    expected_t expected[$];
    int end_cycle;
    int turns_left;
    int window_index;
    int turn_index;
    int whole;
    int loaded_nonzero;
    string problems;
    record_t reference[SLOTS];
    bit have_reference[SLOTS];

    cases_run++;
    // M: an on-time marker that starts a window's last turn, after two whole windows of win_len turns
    found = 0;
    while (!found) begin
      int seen;
      seen = marker_count;
      while (marker_count == seen)
        @(posedge sclk);
      m = last_marker;
      wait_cycle(m + 200);
      r0 = -1;
      foreach (records[i])
        if (r0 < 0 && records[i].cycle > m && records[i].slot == 0)
          r0 = i;
      // windows N-1 and N-2 sent their records just before, each on a last turn win_len turns after the one before
      if (r0 >= 2 * SLOTS && m + TURN - 10 > cycle)
        found = records[r0 - SLOTS].slot == 0 && records[r0 - 2 * SLOTS].slot == 0 &&
                records[r0 - SLOTS].turn == (records[r0].turn + 4096 - win_len) % 4096 &&
                records[r0 - 2 * SLOTS].turn == (records[r0].turn + 4096 - 2 * win_len) % 4096;
    end
    foreach (offsets[i])
      extra[i] = m + offsets[i];
    win_n = records[r0].win_seq;
    turn_n = records[r0].turn;

    // window N-1: the SLOTS records before r0, in slot order, one window, flags 0
    ref_first = r0 - SLOTS;
    loaded_nonzero = 0;
    for (int s = 0; s < SLOTS; s++) begin
      record_t r;
      r = records[ref_first + s];
      if (r.slot != s || r.win_seq != (win_n + 63) % 64 || r.flags != 4'b0000)
        fail($sformatf("%s: window N-1's record %0d is %s, want slot %0d win_seq %0d flags 0000: the bench's steady state",
                       name, s, record_text(r), s, (win_n + 63) % 64));
      reference[s] = r;
      if (loaded_slot(s) && r.payload0[35:16] != 0)
        loaded_nonzero++;
    end
    if (loaded_nonzero < SLOTS / 8)
      fail($sformatf("%s: only %0d loaded slots of window N-1 have a nonzero charge", name, loaded_nonzero));

    // the turns from M: window N's last, then the closing markers' turns, then on-time turns
    starts.delete();
    starts.push_back(m);
    foreach (offsets[i])
      if (m + offsets[i] != starts[starts.size() - 1])
        starts.push_back(m + offsets[i]);
    last = starts[starts.size() - 1];
    for (int k = 1; k <= 2 * win_len + 1; k++)
      starts.push_back(last + k * TURN);
    lengths.delete();
    for (int k = 0; k + 1 < starts.size(); k++)
      lengths.push_back(starts[k + 1] - starts[k]);

    // windows: N ends with turn 0; later windows take win_len turns each from turn 1 on. Expected records up to the
    // end of the first later window that sends any.
    expected.delete();
    whole = (lengths[0] >= TURN) ? SLOTS : lengths[0] / 4;
    for (int s = 0; s < whole; s++)
      expected.push_back('{s, win_n, turn_n, 1'b0, 1'b1});
    window_index = 0;
    turn_index = 1;
    end_cycle = -1;
    while (end_cycle < 0) begin
      int last_turn;
      window_index++;
      last_turn = turn_index + win_len - 1;
      if (last_turn >= lengths.size())
        fail($sformatf("bench: %s: the model ran out of turns", name));
      whole = (lengths[last_turn] >= TURN) ? SLOTS : lengths[last_turn] / 4;
      for (int s = 0; s < whole; s++)
        expected.push_back('{s, (win_n + window_index) % 64, (turn_n + last_turn) % 4096, 1'b1,
                             win_len == 1 && s != 0});
      if (whole > 0)
        end_cycle = starts[last_turn + 1];
      turn_index = last_turn + 1;
    end

    wait_cycle(end_cycle + DRAIN);
    foreach (extra[i])
      extra[i] = -1;

    problems = "";
    for (int k = 0; k < expected.size(); k++) begin
      record_t r;
      expected_t e;
      e = expected[k];
      if (r0 + k >= records.size()) begin
        problems = {problems, $sformatf("; %0d records of %0d came, the next expected is %s", k, expected.size(),
                                        expected_text(e))};
        break;
      end
      r = records[r0 + k];
      if (r.slot != e.slot || r.win_seq != e.win_seq || r.turn != e.turn || r.flags != {2'b00, e.flag1, 1'b0}) begin
        problems = {problems, $sformatf("; record %0d is %s, want %s", k, record_text(r), expected_text(e))};
        break;
      end
      if (e.check_payload && (r.payload0 != reference[e.slot].payload0 || r.payload1 != reference[e.slot].payload1)) begin
        problems = {problems, $sformatf("; record %0d (%s) has payload %h %h, window N-1's slot %0d has %h %h", k,
                                        record_text(r), r.payload0, r.payload1, e.slot, reference[e.slot].payload0,
                                        reference[e.slot].payload1)};
        break;
      end
    end
    // the window after the later window follows it: no other record comes between
    if (problems == "" && r0 + expected.size() < records.size()) begin
      record_t r;
      r = records[r0 + expected.size()];
      if (r.slot != 0 || r.win_seq != (expected[expected.size() - 1].win_seq + 1) % 64)
        problems = {problems, $sformatf("; the record after the expected ones is %s, want slot 0 of win_seq %0d",
                                        record_text(r), (expected[expected.size() - 1].win_seq + 1) % 64)};
    end
    $display("%s: window N = %0d, turn %0d; %0d records expected to the end of win_seq %0d",
             name, win_n, turn_n, expected.size(), expected[expected.size() - 1].win_seq);
    if (problems == "") begin
      $display("%s: pass", name);
    end else begin
      $display("%s: fail", name);
      case_failures.push_back({name, problems});
    end
  endtask

  // a run that hangs fails
  initial begin
    #4.0ms;
    fail("time-out at 4 ms");
  end

  initial begin
    bit [31:0] id;
    int none[$];

    #1.0;
    rst_n = 1'b0;
    #60.0;
    rst_n = 1'b1;
    repeat (4) @(posedge cclk);
    m_axis_tready = 1'b1;
    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'h4250 || id[3:0] != 4'(NTAPS))
      fail($sformatf("ID reads 0x%08h", id));

    // the first marker locks the counter; taps go in after it
    while (marker_count == 0)
      @(posedge sclk);
    for (int s = 0; s < SLOTS; s++)
      if (loaded_slot(s))
        tap_write(s, plain_taps(s));
    write_ctrl(ctrl_value(1));

    // a marker held for 2 or 3 cycles, on time or 1 to 3 cycles early
    for (int held = 2; held <= 3; held++)
      for (int early = 0; early <= 3; early++) begin
        int offsets[$];
        offsets.delete();
        for (int i = 0; i < held; i++)
          offsets.push_back(TURN - early + i);
        run_case($sformatf("case held=%0d early=%0d win_len=1", held, early), 1, offsets);
      end
    // two one-cycle markers 2 or 3 cycles apart, the first on time
    for (int gap = 2; gap <= 3; gap++)
      run_case($sformatf("case gap=%0d win_len=1", gap), 1, '{TURN, TURN + gap});

    // win_len 3: markers at M + 2046 and M + 2047, where M starts window N's last turn
    write_ctrl(ctrl_value(3));
    run_case("case held=2 early=2 win_len=3", 3, '{TURN - 2, TURN - 1});

    if (case_failures.size() > 0) begin
      foreach (case_failures[i])
        $display("UNIT FAIL: %s", case_failures[i]);
      $fatal(1, "resync_records_tb: %0d of %0d cases failed", case_failures.size(), cases_run);
    end
    $display("resync_records_tb: %0d cases, every record as expected", cases_run);
    $display("UNIT PASS");
    $finish;
  end

endmodule
