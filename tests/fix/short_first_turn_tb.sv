`timescale 1ns / 1ps

// Window flags 2 and 3 after a window whose first turn is cut to p sclk cycles.
// Window N (two turns) opens at marker M and gets a tap write or a clipped loop update in its last turn.
// The marker at M + 4096 is missing, so the wrap opens window N+1, and a marker at M + 4096 + p cuts its first turn.
// Window N+1 must carry flag 1 in every record, and flags 2 and 3 in none.
module short_first_turn_tb;

  import bpr_pkg::*;

  localparam int TURN = 2048;
  localparam int BINS = 16;
  localparam int HISTORY = NTAPS - 1;
  // the slot whose tap 0 clips at the loop's update, and the slot that feeds its history
  localparam int CLIP_SLOT = 160;
  localparam int CLIP_FEED = CLIP_SLOT - 1;
  localparam int CLIP_SAMPLE = 20;
  // cycles after M: early control writes, the clip case's lms_en stop, the tap case's write
  localparam int EARLY_WRITE = 300;
  localparam int LMS_STOP = 3000;
  localparam int TAP_WRITE = 3700;
  // records of a window's last turn are all out this many cycles after its closing marker
  localparam int DRAIN = 200;
  localparam int OUT_SHIFT = 4;

  typedef enum int {EV_TAP_WRITE, EV_CLIP} event_kind_t;

  typedef struct {
    int        slot;
    int        win_seq;
    bit [3:0]  flags;
    int        charge;
    int        turn;
  } record_t;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        tclk = 1'b0;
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
    .tclk(tclk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_dom(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #3.75 sclk = ~sclk;
  always #5.0 cclk = ~cclk;

  string case_failures[$];

  function automatic void fail(string what);
    $display("UNIT FAIL: %s", what);
    $fatal(1, "short_first_turn_tb: %s", what);
  endfunction

  // ADC source
  // cycle counts sclk cycles; each cycle's samples and marker appear 1 ns after its rising edge
  int cycle = -1;
  int pos = TURN - 120;
  int withhold_at = -1;
  int resync_at = -1;
  int last_marker = -1;
  int marker_count = 0;

  function automatic bit loaded_slot(int slot);
    return (slot % 8) == 0 || slot == CLIP_FEED;
  endfunction

  // loaded slots other than the clip pair get a pulse in bins 0-11 and zeros in the last NTAPS-1 bins,
  // so no unloaded slot sees a nonzero sample in its filter and its unknown taps change nothing
  function automatic int sample_value(int slot, int bin);
    int centre;
    int value;
    if (slot == CLIP_FEED)
      return CLIP_SAMPLE;
    if (!loaded_slot(slot) || bin >= BINS - HISTORY)
      return 0;
    if (slot == CLIP_SLOT)
      return CLIP_SAMPLE;
    centre = 3 + (slot / 8) % 6;
    value = 64 - 12 * ((bin > centre) ? bin - centre : centre - bin);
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
      rev = (cycle != withhold_at);
    end
    if (cycle == resync_at) begin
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
        r.charge = int'(signed'(first_beat[35:16]));
        r.turn = int'(m_axis_tdata[11:0]);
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

  function automatic bit [31:0] ctrl_value(bit run, bit lms_en, int mu, int win_len);
    bit [31:0] value;
    value = '0;
    value[0] = run;
    value[1] = lms_en;
    value[4:2] = 3'(mu);
    value[11:8] = 4'(win_len - 1);
    value[15:12] = 4'(OUT_SHIFT);
    return value;
  endfunction

  // CTRL takes effect at the next turn start, so the write must reach sclk before it
  task automatic write_ctrl(bit [31:0] value, int turn_end);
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
    if (cycle > turn_end - 16)
      fail($sformatf("bench: CTRL 0x%08h reached sclk at cycle %0d, not before the turn start at %0d",
                     value, cycle, turn_end));
  endtask

  // taps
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

  // positive taps on a positive input push tap 0 down at each update; from -2040 one update clips it
  function automatic bit [63:0] clip_taps();
    bit [63:0] word;
    word = '0;
    for (int k = 0; k < NTAPS; k++)
      word = with_tap(word, k, (k == 0) ? -2040 : 2047);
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

  task automatic tap_read(int slot, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(ADDR_TAP_SLOT, 32'(slot));
    reg_write(ADDR_TAP_CMD, 32'h0);
    reg_read(ADDR_TAP_LO, low);
    reg_read(ADDR_TAP_HI, high);
    word = {high, low};
  endtask

  // one window's records as the stream delivered them
  typedef struct {
    int count;
    bit in_order;
    int flag_count[4];
    int nonzero_charge;
    int turn;
    bit one_turn;
  } window_summary_t;

  function automatic window_summary_t summarize(int win_seq);
    window_summary_t s;
    s.count = 0;
    s.in_order = 1'b1;
    s.flag_count = '{0, 0, 0, 0};
    s.nonzero_charge = 0;
    s.turn = -1;
    s.one_turn = 1'b1;
    foreach (records[i]) begin
      if (records[i].win_seq != win_seq)
        continue;
      if (records[i].slot != s.count)
        s.in_order = 1'b0;
      for (int b = 0; b < 4; b++)
        s.flag_count[b] += records[i].flags[b];
      if (records[i].charge != 0)
        s.nonzero_charge++;
      if (s.count == 0)
        s.turn = records[i].turn;
      else if (records[i].turn != s.turn)
        s.one_turn = 1'b0;
      s.count++;
    end
    return s;
  endfunction

  function automatic string kind_name(event_kind_t kind);
    return (kind == EV_TAP_WRITE) ? "tap_write" : "clip";
  endfunction

  // window N opens at marker m; returns the marker that opens the window after N+1
  task automatic run_case(event_kind_t kind, int p, int m, output int next_m);
    string name;
    string problems;
    string event_text;
    int event_flag;
    int other_flag;
    int win_n;
    int win_next;
    bit [31:0] status;
    window_summary_t n_sum;
    window_summary_t next_sum;

    name = $sformatf("case %s p=%0d", kind_name(kind), p);
    if (kind == EV_TAP_WRITE)
      event_text = "tap write";
    else
      event_text = "clipped update";
    event_flag = (kind == EV_TAP_WRITE) ? FLAG_HOST_WRITE : FLAG_TAP_SAT;
    other_flag = (kind == EV_TAP_WRITE) ? FLAG_TAP_SAT : FLAG_HOST_WRITE;
    next_m = m + 2 * TURN + p + TURN;

    // the wrap at M + 4096 gets no marker; the marker at M + 4096 + p cuts window N+1's first turn
    withhold_at = m + 2 * TURN;
    resync_at = m + 2 * TURN + p;

    wait_cycle(m + EARLY_WRITE);
    if (last_marker != m)
      fail($sformatf("%s: window N's marker at cycle %0d, seen last at %0d", name, m, last_marker));
    records.delete();
    reg_write(ADDR_STATUS, 32'h0000_004F);

    if (kind == EV_CLIP) begin
      // the loop runs with mu 7 in window N's last turn only
      write_ctrl(ctrl_value(1, 1, 7, 2), m + TURN);
      wait_cycle(m + LMS_STOP);
      reg_read(ADDR_STATUS, status);
      if (!status[ST_TAP_SAT])
        fail($sformatf("%s: STATUS.tap_sat 0 after slot %0d's update in window N's last turn", name, CLIP_SLOT));
      // cleared here, so a saturation after the wrap shows again
      reg_write(ADDR_STATUS, 32'(1) << ST_TAP_SAT);
      write_ctrl(ctrl_value(1, 0, 0, 2), m + 2 * TURN);
    end else begin
      // the write re-arms the clip slot's taps, far from the loop's slot near 413
      wait_cycle(m + TAP_WRITE);
      tap_write(CLIP_SLOT, clip_taps());
      if (cycle > m + 2 * TURN - 100)
        fail($sformatf("bench: %s: the tap write ended at cycle %0d, too near the wrap at %0d", name, cycle, m + 2 * TURN));
      reg_read(ADDR_STATUS, status);
      if (status[ST_TAP_SAT])
        fail($sformatf("%s: STATUS.tap_sat 1 with lms_en 0", name));
    end

    wait_cycle(m + 2 * TURN + p + 100);
    if (last_marker != m + 2 * TURN + p)
      fail($sformatf("%s: resynchronizing marker at cycle %0d, seen last at %0d", name, m + 2 * TURN + p, last_marker));
    reg_read(ADDR_STATUS, status);
    if (!status[ST_SLIP])
      fail($sformatf("%s: STATUS.slip 0 after the missing and the resynchronizing marker", name));
    if (kind == EV_CLIP && status[ST_TAP_SAT])
      fail($sformatf("%s: STATUS.tap_sat 1 again with lms_en 0 after the wrap", name));

    wait_cycle(next_m + DRAIN);

    // window N is the window of the first record; every record belongs to N or N+1
    if (records.size() == 0)
      fail($sformatf("%s: no record in windows N and N+1", name));
    win_n = records[0].win_seq;
    win_next = (win_n + 1) % 64;
    foreach (records[i])
      if (records[i].win_seq != win_n && records[i].win_seq != win_next)
        fail($sformatf("%s: record of slot %0d with win_seq %0d, want %0d or %0d",
                       name, records[i].slot, records[i].win_seq, win_n, win_next));
    n_sum = summarize(win_n);
    next_sum = summarize(win_next);

    $display("%s: window N records %0d, flag%0d %0d; window N+1 records %0d, flag2 %0d, flag3 %0d, flag1 %0d, nonzero charge %0d",
             name, n_sum.count, event_flag, n_sum.flag_count[event_flag], next_sum.count,
             next_sum.flag_count[FLAG_TAP_SAT], next_sum.flag_count[FLAG_HOST_WRITE], next_sum.flag_count[FLAG_SLIP],
             next_sum.nonzero_charge);

    // the scenario made its event and window N is whole
    if (n_sum.count != SLOTS || !n_sum.in_order || !n_sum.one_turn)
      fail($sformatf("%s: window N has %0d records (in slot order %0b, one turn %0b), want %0d",
                     name, n_sum.count, n_sum.in_order, n_sum.one_turn, SLOTS));
    if (n_sum.flag_count[event_flag] == 0)
      fail($sformatf("%s: no record of window N carries flag %0d, so the event was not made", name, event_flag));
    if (n_sum.flag_count[FLAG_SLIP] != 0)
      fail($sformatf("%s: %0d records of window N carry flag 1 with its markers on time", name, n_sum.flag_count[FLAG_SLIP]));
    if (next_sum.count != SLOTS || !next_sum.in_order || !next_sum.one_turn)
      fail($sformatf("%s: window N+1 has %0d records (in slot order %0b, one turn %0b), want %0d",
                     name, next_sum.count, next_sum.in_order, next_sum.one_turn, SLOTS));
    // the wrap and the resynchronizing marker are two turn starts, so N+1's last turn is two after N's
    if (next_sum.turn != (n_sum.turn + 2) % 4096)
      fail($sformatf("%s: window N+1's turn %0d, want window N's turn %0d plus 2", name, next_sum.turn, n_sum.turn));
    if (next_sum.nonzero_charge == 0)
      fail($sformatf("%s: every record of window N+1 has charge 0", name));

    // the window under test
    problems = "";
    if (next_sum.flag_count[FLAG_SLIP] != SLOTS)
      problems = {problems, $sformatf("; flag 1 in %0d of %0d records, want all", next_sum.flag_count[FLAG_SLIP], SLOTS)};
    if (next_sum.flag_count[event_flag] != 0)
      problems = {problems, $sformatf("; flag %0d in %0d of %0d records, want none (the %s fell in window N)",
                                      event_flag, next_sum.flag_count[event_flag], SLOTS, event_text)};
    if (next_sum.flag_count[other_flag] != 0)
      problems = {problems, $sformatf("; flag %0d in %0d of %0d records, want none",
                                      other_flag, next_sum.flag_count[other_flag], SLOTS)};
    if (next_sum.flag_count[FLAG_DROP] != 0)
      problems = {problems, $sformatf("; flag 0 in %0d records with m_axis_tready high", next_sum.flag_count[FLAG_DROP])};
    if (problems == "") begin
      $display("%s: pass", name);
    end else begin
      problems = $sformatf("%s: window N+1, first turn cut to %0d sclk cycles by the marker at M + 4096 + %0d%s",
                           name, p, p, problems);
      $display("%s: fail", name);
      case_failures.push_back(problems);
    end
  endtask

  // a run that hangs fails
  initial begin
    #2.0ms;
    fail("time-out at 2 ms");
  end

  initial begin
    bit [31:0] id;
    bit [63:0] word;
    int m;
    int next_m;
    int p_values[4] = '{1, 2, 3, 8};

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
    wait_cycle(0);
    while (marker_count == 0)
      @(posedge sclk);
    for (int s = 0; s < SLOTS; s++)
      if (loaded_slot(s))
        tap_write(s, (s == CLIP_SLOT) ? clip_taps() : plain_taps(s));
    // bits above the last tap read 0, so a read gives the word as written
    tap_read(CLIP_SLOT, word);
    if (word != clip_taps())
      fail($sformatf("taps of slot %0d read 0x%016h, want 0x%016h", CLIP_SLOT, word, clip_taps()));
    tap_read(8, word);
    if (word != plain_taps(8))
      fail($sformatf("taps of slot 8 read 0x%016h, want 0x%016h", word, plain_taps(8)));

    // run with two-turn windows; the first window opens at the marker after the write
    while (pos < 64 || pos > TURN - 600)
      @(posedge sclk);
    m = last_marker + TURN;
    write_ctrl(ctrl_value(1, 0, 0, 2), m);

    foreach (p_values[i]) begin
      run_case(EV_TAP_WRITE, p_values[i], m, next_m);
      m = next_m;
      run_case(EV_CLIP, p_values[i], m, next_m);
      m = next_m;
    end

    if (case_failures.size() > 0) begin
      foreach (case_failures[i])
        $display("UNIT FAIL: %s", case_failures[i]);
      $fatal(1, "short_first_turn_tb: %0d of 8 cases failed", case_failures.size());
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
