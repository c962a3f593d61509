`timescale 1ns/1ps

module front_tb;
  import bpr_pkg::*;

  localparam int TURN = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic        adc_rev = 1'b0;
  ctrl_t       ctrl;
  logic        tap_read;
  logic [8:0]  tap_read_slot;
  logic [31:0] smp_data;
  tag_t        smp_tag;
  ctrl_t       smp_ctrl;
  logic        resync;
  logic        ev_slip;
  logic [11:0] turn_count;

  bpr_front dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_rev(adc_rev),
    .ctrl(ctrl),
    .tap_read(tap_read),
    .tap_read_slot(tap_read_slot),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_ctrl(smp_ctrl),
    .resync(resync),
    .ev_slip(ev_slip),
    .turn_count(turn_count)
  );

  always #3.75 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;

  // reference model, one entry per adc cycle
  localparam int DEPTH = 8;
  logic [10:0] model_pos [DEPTH];
  logic        model_resync [DEPTH];
  logic        model_slip [DEPTH];
  logic        model_turn_start [DEPTH];
  logic [31:0] model_data [DEPTH];
  ctrl_t       ctrl_seen [DEPTH];
  logic [10:0] last_pos = '1;
  logic        locked = 1'b0;

  tag_t  model_tag;
  ctrl_t model_ctrl;
  int    turn_index = 0;

  // counter rules of the specification
  task automatic model_counter(input int n, input logic rev, input logic [31:0] data);
    logic wrap;
    int   k;
    k = n % DEPTH;
    wrap = (last_pos == 11'h7FF);
    model_pos[k] = rev ? 11'd0 : last_pos + 11'd1;
    model_resync[k] = rev && !wrap;
    model_slip[k] = locked && (rev ? !wrap : wrap);
    model_turn_start[k] = rev || (locked && wrap);
    model_data[k] = data;
    locked = locked || rev;
    last_pos = model_pos[k];
  endtask

  // window rules of the specification, applied to the cycle that enters smp
  task automatic model_window(input int n, input ctrl_t c);
    int k;
    k = n % DEPTH;
    model_tag.slot = model_pos[k][10:2];
    model_tag.phase = model_pos[k][1:0];
    model_tag.turn_start = model_turn_start[k];
    if (!model_turn_start[k]) begin
      return;
    end
    model_tag.turn = model_tag.turn + 12'd1;
    model_ctrl.run = c.run;
    model_ctrl.lms_en = c.lms_en;
    model_ctrl.mu = c.mu;
    model_ctrl.guard = c.guard;
    if (c.run && (!model_tag.win_open || model_tag.acc_last)) begin
      model_tag.win_open = 1'b1;
      model_tag.win_seq = model_tag.win_seq + 6'd1;
      model_tag.slip = model_slip[k];
      model_ctrl.win_len_m1 = c.win_len_m1;
      model_ctrl.out_shift = c.out_shift;
      turn_index = 0;
    end else if (c.run) begin
      model_tag.slip = model_tag.slip || model_slip[k];
      turn_index++;
    end else begin
      model_tag.win_open = 1'b0;
      model_tag.slip = 1'b0;
      turn_index = 0;
    end
    model_tag.acc_first = model_tag.win_open && turn_index == 0;
    model_tag.acc_last = model_tag.win_open && turn_index == int'(model_ctrl.win_len_m1);
  endtask

  task automatic fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // outputs checked in the middle of each cycle: the retime stage holds adc cycle n-1, smp holds n-3
  always @(negedge clk) begin
    if (checking) begin
      int k1;
      int k3;
      k1 = (cycle - 1) % DEPTH;
      k3 = (cycle - 3) % DEPTH;
      if (tap_read !== (model_pos[k1][1:0] == 2'd0)) fail("tap_read");
      if (tap_read && tap_read_slot !== model_pos[k1][10:2]) fail("tap_read_slot");
      if (resync !== model_resync[k1]) fail("resync");
      if (ev_slip !== model_slip[k1]) fail("ev_slip");
      model_window(cycle - 3, ctrl_seen[(cycle - 1) % DEPTH]);
      if (smp_data !== model_data[k3]) fail($sformatf("smp_data %h, expected %h", smp_data, model_data[k3]));
      if (smp_tag !== model_tag) fail($sformatf("smp_tag %p, expected %p", smp_tag, model_tag));
      if (smp_ctrl !== model_ctrl) fail($sformatf("smp_ctrl %p, expected %p", smp_ctrl, model_ctrl));
      if (turn_count !== smp_tag.turn) fail("turn_count");
    end
  end

  // alignment of each tap read with its samples two cycles later
  logic [8:0] read_slot [4];
  logic       read_valid [4];
  logic       read_resync [4];
  int resyncs = 0;
  int slips = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      int k;
      k = cycle % 4;
      read_valid[k] = tap_read;
      read_slot[k] = tap_read_slot;
      read_resync[k] = resync;
    end
    if (checking) begin
      if (read_valid[(cycle - 2) % 4]) begin
        if (smp_tag.phase !== 2'd0 || smp_tag.slot !== read_slot[(cycle - 2) % 4]) begin
          fail("samples not two cycles after their tap read");
        end
      end
      if (read_resync[(cycle - 2) % 4] && !(smp_tag.turn_start && smp_tag.slot == 9'd0 && smp_tag.phase == 2'd0)) begin
        fail("resynchronized slot 0 not presented two cycles after resync");
      end
      if (smp_tag.phase == 2'd0 && !read_valid[(cycle - 2) % 4]) fail("phase 0 samples without a tap read");
      resyncs += resync;
      slips += ev_slip;
    end
  end

  // one adc cycle; the adc data counts cycles so that every sample is traced
  task automatic step(input logic rev);
    @(posedge clk);
    #1.0;
    cycle++;
    adc_rev = rev;
    adc_data = {8'(cycle >> 16), 8'(cycle >> 8), 8'(cycle), 8'(~cycle)};
    ctrl_seen[cycle % DEPTH] = ctrl;
    model_counter(cycle, rev, adc_data);
  endtask

  // a turn of the given length from its marker; held gives a marker of several cycles
  task automatic marker_turn(input int length, input int held = 1);
    for (int i = 0; i < length; i++) begin
      step(i < held);
    end
  endtask

  task automatic quiet(input int length);
    marker_turn(length, 0);
  endtask

  task automatic expect_events(input string what, input int resync_count, input int slip_count);
    if (resyncs != resync_count || slips != slip_count) begin
      fail($sformatf("%s: %0d resync and %0d ev_slip, expected %0d and %0d", what, resyncs, slips, resync_count, slip_count));
    end
    resyncs = 0;
    slips = 0;
  endtask

  // window log, one row per turn start at smp
  int    window_turns = 0;
  int    window_lengths [$];
  int    window_shifts [$];
  logic  window_slips [$];
  int    ended_early = 0;

  always @(negedge clk) begin
    if (checking && smp_tag.turn_start) begin
      if (smp_tag.win_open && smp_tag.acc_first) begin
        if (window_turns != 0) ended_early++;
        window_turns = 0;
      end
      if (smp_tag.win_open) begin
        window_turns++;
      end else if (window_turns != 0) begin
        ended_early++;
        window_turns = 0;
      end
      if (smp_tag.win_open && smp_tag.acc_last) begin
        window_lengths.push_back(window_turns);
        window_shifts.push_back(int'(smp_ctrl.out_shift));
        window_slips.push_back(smp_tag.slip);
        window_turns = 0;
      end
    end
  end

  task automatic expect_windows(input string what, input int lengths [$], input int shifts [$], input logic slips [$]);
    if (window_lengths != lengths || window_shifts != shifts || window_slips != slips) begin
      fail($sformatf("%s: windows %p shifts %p slips %p, expected %p %p %p",
                     what, window_lengths, window_shifts, window_slips, lengths, shifts, slips));
    end
    window_lengths.delete();
    window_shifts.delete();
    window_slips.delete();
  endtask

  initial begin
    ctrl = '0;
    ctrl.guard = GUARD_RESET;
    model_tag = '0;
    model_tag.win_seq = '1;
    model_ctrl = '0;
    model_ctrl.guard = GUARD_RESET;

    // reset, then a free-running counter with no marker
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    cycle = 0;
    last_pos = '1;
    model_counter(0, 1'b0, adc_data);
    ctrl_seen[0] = ctrl;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    checking = 1'b1;
    quiet(700);
    expect_events("before the first marker", 0, 0);
    if (turn_count != 0) fail("a turn started before the first marker");

    // the first marker locks without an error; one-turn windows
    ctrl.run = 1'b1;
    ctrl.win_len_m1 = 4'd0;
    ctrl.out_shift = 4'd3;
    ctrl.mu = 3'd2;
    ctrl.lms_en = 1'b1;
    marker_turn(TURN);
    expect_events("first marker", 1, 0);
    marker_turn(TURN);
    marker_turn(TURN);
    marker_turn(TURN);
    expect_events("markers on time", 0, 0);
    expect_windows("one-turn windows", '{1, 1, 1, 1}, '{3, 3, 3, 3}, '{0, 0, 0, 0});

    // early by five cycles: one error, the window it opens is flagged
    marker_turn(TURN - 5);
    marker_turn(TURN);
    expect_events("early marker", 1, 1);
    marker_turn(TURN);
    expect_events("after early marker", 0, 0);
    expect_windows("early", '{1, 1, 1}, '{3, 3, 3}, '{0, 1, 0});

    // late by one cycle: the missing marker and the resync, in adjacent cycles
    marker_turn(TURN + 1);
    marker_turn(TURN);
    expect_events("late marker", 1, 2);
    marker_turn(TURN);
    expect_windows("late", '{1, 1, 1, 1}, '{3, 3, 3, 3}, '{0, 1, 1, 0});

    // missing for a turn: one error, the flywheel keeps the slots
    marker_turn(2 * TURN);
    marker_turn(TURN);
    expect_events("missing marker", 0, 1);
    marker_turn(TURN);
    expect_windows("missing", '{1, 1, 1, 1}, '{3, 3, 3, 3}, '{0, 1, 0, 0});

    // doubled: a marker held for two cycles, the next one a turn after its second cycle
    marker_turn(TURN + 1, 2);
    marker_turn(TURN);
    expect_events("doubled marker", 1, 1);
    marker_turn(TURN);
    expect_windows("doubled", '{1, 1, 1, 1}, '{3, 3, 3, 3}, '{0, 1, 0, 0});

    // sixteen-turn windows; fields changed mid-window wait for the next window
    marker_turn(TURN / 2);
    ctrl.win_len_m1 = 4'd15;
    ctrl.out_shift = 4'd5;
    quiet(TURN / 2);
    for (int i = 0; i < 5; i++) begin
      marker_turn(TURN);
    end
    marker_turn(TURN / 2);
    ctrl.win_len_m1 = 4'd3;
    ctrl.out_shift = 4'd7;
    ctrl.mu = 3'd5;
    quiet(TURN / 2);
    if (smp_ctrl.mu != 3'd2) fail("mu applied before the next turn start");
    for (int i = 0; i < 10; i++) begin
      marker_turn(TURN);
    end
    if (smp_ctrl.mu != 3'd5) fail("mu not applied at the turn start");

    // an early marker inside a four-turn window flags the rest of it
    marker_turn(TURN);
    marker_turn(TURN - 9);
    for (int i = 0; i < 6; i++) begin
      marker_turn(TURN);
    end
    expect_events("sixteen-turn windows", 1, 1);
    expect_windows("sixteen-turn windows", '{1, 16, 4, 4}, '{3, 5, 7, 7}, '{0, 0, 1, 0});

    // run 0 ends the window in progress without records, run 1 opens the next at a turn start
    marker_turn(TURN / 2);
    ctrl.run = 1'b0;
    quiet(TURN / 2);
    marker_turn(TURN);
    if (smp_tag.win_open) fail("window open with run 0");
    ctrl.run = 1'b1;
    ctrl.win_len_m1 = 4'd0;
    marker_turn(TURN);
    marker_turn(TURN);
    marker_turn(TURN);
    if (ended_early != 1) fail($sformatf("%0d windows ended early, expected 1", ended_early));
    expect_windows("run 0", '{1, 1, 1}, '{7, 7, 7}, '{0, 0, 0});
    expect_events("run 0", 0, 0);

    $display("front_tb: %0d cycles, %0d turns, last window %0d", cycle, turn_count, smp_tag.win_seq);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
