// Bank pins through a reset.
// rst_n falls at swept offsets around the sclk edge at which an LMS write-back lands in its tap bank.
// A bank pin change off a bank clock edge's own time step must keep the macro's window at the slow corner:
// 1.0 ns setup before and 1.4 ns hold after each rising A_CLK edge, one window for A_MEN, A_WEN, A_ADDR and A_DIN.
// A change at an edge's own time step is the flop's clock-to-output change, which static timing covers.

package bank_reset_watch_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam longint SETUP_PS = 1000;
  localparam longint HOLD_PS = 1400;
  localparam int FAIL_LINES = 8;

  int fail_lines = 0;
  int violations = 0;

  // $realtime is read in the caller's scope, whose unit is 1 ns
  function automatic longint to_ps(realtime t_ns);
    return longint'(t_ns * 1000.0);
  endfunction
endpackage

// One bank macro's pins, judged against its own clock.
module bank_pin_watch #(
  parameter string NAME = "bank"
) (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic [7:0]  addr,
  input logic [63:0] din,
  input logic        enable,
  input real         sweep_offset_ns,
  input real         rst_fall_ns
);
  timeunit 1ns;
  timeprecision 1ps;
  import bank_reset_watch_pkg::*;

  typedef logic [73:0] pins_t;

  pins_t  now_value = '0;
  longint step_ps = -1;
  pins_t  step_before = '0;
  longint prev_edge_ps = -1;

  // one entry per time step with a change: the value before the step and after it
  longint change_ps [$];
  pins_t  change_before [$];
  pins_t  change_after [$];

  int     writes = 0;
  int     changing_writes = 0;
  longint last_write_ps = -1;
  int     judged = 0;
  int     off_edge = 0;
  int     bank_violations = 0;

  logic [63:0] shadow [256];
  bit          shadow_valid [256];

  function automatic string pin_names(logic [3:0] mask);
    string names;
    names = "";
    if (mask[3]) names = {names, " A_MEN"};
    if (mask[2]) names = {names, " A_WEN"};
    if (mask[1]) names = {names, " A_ADDR"};
    if (mask[0]) names = {names, " A_DIN"};
    return names.substr(1, names.len() - 1);
  endfunction

  function automatic void violation(logic [3:0] mask, longint change_at, longint edge_at, string side, string window);
    longint gap;
    bank_violations += $countones(mask);
    violations += $countones(mask);
    gap = (change_at > edge_at) ? change_at - edge_at : edge_at - change_at;
    if (fail_lines < FAIL_LINES) begin
      fail_lines++;
      $display("UNIT FAIL: %s %s: rst_n fell %0.3f ns from the write-back edge (%0.3f ns from this bank edge); the pin changed %0.3f ns %s the bank edge at %0.3f ns, inside the %s window",
               NAME, pin_names(mask), sweep_offset_ns, rst_fall_ns - real'(edge_at) / 1000.0,
               real'(gap) / 1000.0, side, real'(edge_at) / 1000.0, window);
    end
  endfunction

  always @(men or wen or addr or din) begin
    pins_t  value;
    longint t;
    value = {men, wen, addr, din};
    t = to_ps($realtime);
    if (value != now_value) begin
      if (t != step_ps) begin
        step_ps = t;
        step_before = now_value;
      end
      if (enable) begin
        if (change_ps.size() > 0 && change_ps[change_ps.size() - 1] == t) begin
          change_after[change_after.size() - 1] = value;
        end else begin
          change_ps.push_back(t);
          change_before.push_back(now_value);
          change_after.push_back(value);
        end
      end
      now_value = value;
    end
  end

  always @(posedge clk) begin
    longint     t;
    pins_t      before_edge;
    t = to_ps($realtime);
    // the pins that the macro takes at this edge are those in force before its time step
    before_edge = (step_ps == t) ? step_before : now_value;
    if (enable && before_edge[73] && before_edge[72]) begin
      writes++;
      last_write_ps = t;
      if (shadow_valid[before_edge[71:64]] && shadow[before_edge[71:64]] != before_edge[63:0])
        changing_writes++;
      shadow[before_edge[71:64]] = before_edge[63:0];
      shadow_valid[before_edge[71:64]] = 1'b1;
    end
    // the changes since the last edge's hold window closed: this edge's setup window
    judge(t, 1'b0);
    prev_edge_ps = t;
    // this edge's hold window, judged when it closes, whether or not another edge follows: a gate may stop the clock
    fork
      begin
        #(real'(HOLD_PS) / 1000.0);
        judge(t, 1'b1);
      end
    join_none
  end

  // hold: the changes after edge edge_at, up to the end of its hold window; setup: the changes before edge edge_at
  function automatic void judge(longint edge_at, bit hold);
    pins_t      diff;
    logic [3:0] mask;
    int         count;
    for (int i = 0; i < change_ps.size(); i++) begin
      diff = change_before[i] ^ change_after[i];
      mask = {diff[73], diff[72], |diff[71:64], |diff[63:0]};
      count = $countones(mask);
      if (count == 0)
        continue;
      judged += count;
      if (change_ps[i] == edge_at)
        continue;
      off_edge += count;
      if (hold && change_ps[i] - edge_at < HOLD_PS)
        violation(mask, change_ps[i], edge_at, "after", "hold");
      else if (!hold && edge_at - change_ps[i] < SETUP_PS)
        violation(mask, change_ps[i], edge_at, "before", "setup");
    end
    change_ps.delete();
    change_before.delete();
    change_after.delete();
  endfunction

endmodule

module bank_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bpr_pkg::*;

  localparam realtime SCLK_HALF_NS = 3.75;
  localparam realtime CCLK_HALF_NS = 5.0;
  localparam longint SCLK_PERIOD_PS = 7500;
  localparam int TURN_CYCLES = 2048;
  // one write per group every four sclk cycles
  localparam longint WRITE_PERIOD_PS = 4 * SCLK_PERIOD_PS;
  localparam realtime RESET_LOW_NS = 45.0;
  localparam int LOADED_SLOTS = 64;
  localparam int SETTLE_CYCLES = 96;
  localparam realtime WATCHDOG_NS = 8.0e6;
  localparam longint NEAR_EDGE_PS = 2000;

  // groups: 0 the tap banks, 1 to 4 the accumulator columns
  localparam int GROUPS = 5;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] adc_data = '0;
  logic        adc_rev = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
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
    .m_axis_tready(1'b1),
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

  // clocks: cclk starts 1.3 ns late, so that no cclk edge meets an sclk edge
  always #(SCLK_HALF_NS) sclk = ~sclk;

  initial begin
    #1.3;
    forever #(CCLK_HALF_NS) cclk = ~cclk;
  end

  // bank watches
  logic watch_enable = 1'b0;
  real  sweep_offset_ns = 0.0;
  real  rst_fall_ns = -1.0;

  bank_pin_watch #(.NAME("u_tap_even")) w_tap_even (
    .clk(dut.u_tap_even.u_macro.A_CLK), .men(dut.u_tap_even.u_macro.A_MEN), .wen(dut.u_tap_even.u_macro.A_WEN),
    .addr(dut.u_tap_even.u_macro.A_ADDR), .din(dut.u_tap_even.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_tap_odd")) w_tap_odd (
    .clk(dut.u_tap_odd.u_macro.A_CLK), .men(dut.u_tap_odd.u_macro.A_MEN), .wen(dut.u_tap_odd.u_macro.A_WEN),
    .addr(dut.u_tap_odd.u_macro.A_ADDR), .din(dut.u_tap_odd.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col0.u_acc_even")) w_col0_even (
    .clk(dut.u_acc_col0.u_acc_even.u_macro.A_CLK), .men(dut.u_acc_col0.u_acc_even.u_macro.A_MEN),
    .wen(dut.u_acc_col0.u_acc_even.u_macro.A_WEN), .addr(dut.u_acc_col0.u_acc_even.u_macro.A_ADDR),
    .din(dut.u_acc_col0.u_acc_even.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col0.u_acc_odd")) w_col0_odd (
    .clk(dut.u_acc_col0.u_acc_odd.u_macro.A_CLK), .men(dut.u_acc_col0.u_acc_odd.u_macro.A_MEN),
    .wen(dut.u_acc_col0.u_acc_odd.u_macro.A_WEN), .addr(dut.u_acc_col0.u_acc_odd.u_macro.A_ADDR),
    .din(dut.u_acc_col0.u_acc_odd.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col1.u_acc_even")) w_col1_even (
    .clk(dut.u_acc_col1.u_acc_even.u_macro.A_CLK), .men(dut.u_acc_col1.u_acc_even.u_macro.A_MEN),
    .wen(dut.u_acc_col1.u_acc_even.u_macro.A_WEN), .addr(dut.u_acc_col1.u_acc_even.u_macro.A_ADDR),
    .din(dut.u_acc_col1.u_acc_even.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col1.u_acc_odd")) w_col1_odd (
    .clk(dut.u_acc_col1.u_acc_odd.u_macro.A_CLK), .men(dut.u_acc_col1.u_acc_odd.u_macro.A_MEN),
    .wen(dut.u_acc_col1.u_acc_odd.u_macro.A_WEN), .addr(dut.u_acc_col1.u_acc_odd.u_macro.A_ADDR),
    .din(dut.u_acc_col1.u_acc_odd.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col2.u_acc_even")) w_col2_even (
    .clk(dut.u_acc_col2.u_acc_even.u_macro.A_CLK), .men(dut.u_acc_col2.u_acc_even.u_macro.A_MEN),
    .wen(dut.u_acc_col2.u_acc_even.u_macro.A_WEN), .addr(dut.u_acc_col2.u_acc_even.u_macro.A_ADDR),
    .din(dut.u_acc_col2.u_acc_even.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col2.u_acc_odd")) w_col2_odd (
    .clk(dut.u_acc_col2.u_acc_odd.u_macro.A_CLK), .men(dut.u_acc_col2.u_acc_odd.u_macro.A_MEN),
    .wen(dut.u_acc_col2.u_acc_odd.u_macro.A_WEN), .addr(dut.u_acc_col2.u_acc_odd.u_macro.A_ADDR),
    .din(dut.u_acc_col2.u_acc_odd.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col3.u_acc_even")) w_col3_even (
    .clk(dut.u_acc_col3.u_acc_even.u_macro.A_CLK), .men(dut.u_acc_col3.u_acc_even.u_macro.A_MEN),
    .wen(dut.u_acc_col3.u_acc_even.u_macro.A_WEN), .addr(dut.u_acc_col3.u_acc_even.u_macro.A_ADDR),
    .din(dut.u_acc_col3.u_acc_even.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));
  bank_pin_watch #(.NAME("u_acc_col3.u_acc_odd")) w_col3_odd (
    .clk(dut.u_acc_col3.u_acc_odd.u_macro.A_CLK), .men(dut.u_acc_col3.u_acc_odd.u_macro.A_MEN),
    .wen(dut.u_acc_col3.u_acc_odd.u_macro.A_WEN), .addr(dut.u_acc_col3.u_acc_odd.u_macro.A_ADDR),
    .din(dut.u_acc_col3.u_acc_odd.u_macro.A_DIN),
    .enable(watch_enable), .sweep_offset_ns(sweep_offset_ns), .rst_fall_ns(rst_fall_ns));

  // a write lands at the next rising edge when A_MEN and A_WEN are both high at the falling edge before it
  function automatic bit tap_write_due();
    return (dut.u_tap_even.u_macro.A_MEN & dut.u_tap_even.u_macro.A_WEN)
         | (dut.u_tap_odd.u_macro.A_MEN & dut.u_tap_odd.u_macro.A_WEN);
  endfunction

  // group figures, read from both banks of the group
  function automatic int group_writes(int g);
    case (g)
      0: return w_tap_even.writes + w_tap_odd.writes;
      1: return w_col0_even.writes + w_col0_odd.writes;
      2: return w_col1_even.writes + w_col1_odd.writes;
      3: return w_col2_even.writes + w_col2_odd.writes;
      default: return w_col3_even.writes + w_col3_odd.writes;
    endcase
  endfunction

  function automatic int group_changing_writes(int g);
    case (g)
      0: return w_tap_even.changing_writes + w_tap_odd.changing_writes;
      1: return w_col0_even.changing_writes + w_col0_odd.changing_writes;
      2: return w_col1_even.changing_writes + w_col1_odd.changing_writes;
      3: return w_col2_even.changing_writes + w_col2_odd.changing_writes;
      default: return w_col3_even.changing_writes + w_col3_odd.changing_writes;
    endcase
  endfunction

  function automatic longint latest(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint group_last_write_ps(int g);
    case (g)
      0: return latest(w_tap_even.last_write_ps, w_tap_odd.last_write_ps);
      1: return latest(w_col0_even.last_write_ps, w_col0_odd.last_write_ps);
      2: return latest(w_col1_even.last_write_ps, w_col1_odd.last_write_ps);
      3: return latest(w_col2_even.last_write_ps, w_col2_odd.last_write_ps);
      default: return latest(w_col3_even.last_write_ps, w_col3_odd.last_write_ps);
    endcase
  endfunction

  function automatic int group_judged(int g);
    case (g)
      0: return w_tap_even.judged + w_tap_odd.judged;
      1: return w_col0_even.judged + w_col0_odd.judged;
      2: return w_col1_even.judged + w_col1_odd.judged;
      3: return w_col2_even.judged + w_col2_odd.judged;
      default: return w_col3_even.judged + w_col3_odd.judged;
    endcase
  endfunction

  function automatic int group_off_edge(int g);
    case (g)
      0: return w_tap_even.off_edge + w_tap_odd.off_edge;
      1: return w_col0_even.off_edge + w_col0_odd.off_edge;
      2: return w_col1_even.off_edge + w_col1_odd.off_edge;
      3: return w_col2_even.off_edge + w_col2_odd.off_edge;
      default: return w_col3_even.off_edge + w_col3_odd.off_edge;
    endcase
  endfunction

  function automatic int group_violations(int g);
    case (g)
      0: return w_tap_even.bank_violations + w_tap_odd.bank_violations;
      1: return w_col0_even.bank_violations + w_col0_odd.bank_violations;
      2: return w_col1_even.bank_violations + w_col1_odd.bank_violations;
      3: return w_col2_even.bank_violations + w_col2_odd.bank_violations;
      default: return w_col3_even.bank_violations + w_col3_odd.bank_violations;
    endcase
  endfunction

  function automatic string group_name(int g);
    if (g == 0)
      return "tap banks (u_tap_even, u_tap_odd)";
    return $sformatf("column %0d banks (u_acc_col%0d.u_acc_even, u_acc_odd)", g - 1, g - 1);
  endfunction

  function automatic void scenario_fail(string what);
    $fatal(1, "UNIT FAIL: scenario: %s", what);
  endfunction

  // adc source: on-time markers every 2048 cycles, signed random samples that keep the sign-sign correlation busy
  int          source_pos = TURN_CYCLES - 40;
  logic [31:0] noise = 32'h1d872b41;
  int          markers = 0;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  always @(posedge sclk) begin
    #1.0;
    source_pos = (source_pos + 1) % TURN_CYCLES;
    adc_rev = (source_pos == 0);
    adc_data = next_noise();
    if (source_pos == 0)
      markers++;
  end

  // register port: request held until reg_ack, dropped in the cycle after it
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int cycles;
    @(posedge cclk);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge cclk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles <= 70);
    if (reg_ack !== 1'b1)
      scenario_fail($sformatf("no reg_ack within 70 cclk cycles at address 0x%02h", address));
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

  // CTRL: run 1, lms_en 1, mu 1, win_len 4, out_shift 4; GUARD: every bin
  localparam bit [31:0] CTRL_RUN_LMS = 32'h0000_4307;
  localparam bit [31:0] GUARD_ALL = 32'h0000_FFFF;

  task automatic wait_sclk_domain();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[ST_SCLK_RESET] && polls < 40);
    if (status[ST_SCLK_RESET])
      scenario_fail("STATUS.sclk_reset stays 1 with sclk running");
  endtask

  task automatic configure();
    bit [31:0] status;
    int polls;
    wait_sclk_domain();
    reg_write(ADDR_GUARD, GUARD_ALL);
    reg_write(ADDR_CTRL, CTRL_RUN_LMS);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[ST_CTRL_PENDING] && polls < 40);
    if (status[ST_CTRL_PENDING])
      scenario_fail("STATUS.ctrl_pending stays 1 after CTRL and GUARD writes");
  endtask

  function automatic bit [63:0] random_tap_word();
    bit [63:0] word;
    int value;
    word = '0;
    for (int k = 0; k < NTAPS; k++) begin
      value = (k == CENTER) ? 300 + int'(next_noise() % 400) : int'(next_noise() % 321) - 160;
      word[TAP_W * k +: TAP_W] = TAP_W'(value);
    end
    return word;
  endfunction

  task automatic tap_write(int slot, bit [63:0] word);
    reg_write(ADDR_TAP_SLOT, 32'(slot));
    reg_write(ADDR_TAP_LO, word[31:0]);
    reg_write(ADDR_TAP_HI, word[63:32]);
    reg_write(ADDR_TAP_CMD, 32'h1);
  endtask

  task automatic wait_marker();
    int seen;
    seen = markers;
    while (markers == seen)
      @(posedge sclk);
  endtask

  // reset sweep
  localparam int MAX_RESETS = 256;
  real    offsets [$];
  int     resets [GROUPS];
  longint group_offsets [GROUPS][MAX_RESETS];
  int     writes_before [GROUPS];
  int     changing_before [GROUPS];

  // the rst_n fall against the nearest write edge of the group: the last one seen, or the next one due
  function automatic longint offset_from_write(int g, longint fall_ps);
    longint last;
    last = group_last_write_ps(g);
    if (fall_ps - last <= WRITE_PERIOD_PS / 2)
      return fall_ps - last;
    return fall_ps - (last + WRITE_PERIOD_PS);
  endfunction

  task automatic reset_round(real offset_ns);
    longint fall_ps;
    int tries;
    // the loop and the window run again: each group wrote within the last two write periods
    tries = 0;
    forever begin
      wait_marker();
      repeat (SETTLE_CYCLES) @(posedge sclk);
      begin
        bit all_active;
        all_active = 1'b1;
        for (int g = 0; g < GROUPS; g++)
          if (group_last_write_ps(g) < 0 || bank_reset_watch_pkg::to_ps($realtime) - group_last_write_ps(g) > 2 * WRITE_PERIOD_PS)
            all_active = 1'b0;
        if (all_active)
          break;
      end
      tries++;
      if (tries == 3)
        scenario_fail($sformatf("no tap write-back or column write before the reset at offset %0.3f ns", offset_ns));
    end
    // the falling edge before the edge at which a write-back lands
    do
      @(negedge sclk);
    while (!tap_write_due());
    sweep_offset_ns = offset_ns;
    #(SCLK_HALF_NS + offset_ns);
    rst_n = 1'b0;
    fall_ps = bank_reset_watch_pkg::to_ps($realtime);
    rst_fall_ns = real'(fall_ps) / 1000.0;
    for (int g = 0; g < GROUPS; g++) begin
      if (fall_ps - group_last_write_ps(g) > 2 * WRITE_PERIOD_PS)
        scenario_fail($sformatf("%s made no write before the reset at offset %0.3f ns", group_name(g), offset_ns));
      if (resets[g] < MAX_RESETS)
        group_offsets[g][resets[g]] = offset_from_write(g, fall_ps);
      resets[g]++;
    end
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge cclk);
    configure();
  endtask

  function automatic string offset_summary(int g);
    longint sorted [MAX_RESETS];
    longint value;
    int count;
    int distinct;
    int near;
    count = (resets[g] < MAX_RESETS) ? resets[g] : MAX_RESETS;
    if (count == 0)
      return "offsets covered 0";
    for (int i = 0; i < count; i++) begin
      value = group_offsets[g][i];
      sorted[i] = value;
      for (int j = i; j > 0 && sorted[j - 1] > value; j--) begin
        sorted[j] = sorted[j - 1];
        sorted[j - 1] = value;
      end
    end
    distinct = 0;
    near = 0;
    for (int i = 0; i < count; i++) begin
      if (i == 0 || sorted[i] != sorted[i - 1])
        distinct++;
      if (sorted[i] >= -NEAR_EDGE_PS && sorted[i] <= NEAR_EDGE_PS)
        near++;
    end
    return $sformatf("offsets covered %0d (%0.3f ns to %0.3f ns from a write edge, %0d within 2.0 ns)",
                     distinct, real'(sorted[0]) / 1000.0, real'(sorted[count - 1]) / 1000.0, near);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "UNIT FAIL: scenario: watchdog at %0.0f ns", WATCHDOG_NS);
  end

  initial begin
    bit [31:0] id;
    bit [31:0] status;
    int host_writes;

    // offsets in 0.1 ns steps around the write-back edge and around the three sclk edges after it, where the
    // columns write, and across the whole cycle
    for (int p = 0; p < 4; p++)
      for (int k = -20; k <= 20; k++)
        if (k != 0)
          offsets.push_back(7.5 * real'(p) + real'(k) / 10.0);
    for (int k = 0; k < 15; k++)
      offsets.push_back(0.25 + 0.5 * real'(k));

    #1.0;
    rst_n = 1'b0;
    #(60.0);
    rst_n = 1'b1;
    repeat (4) @(posedge cclk);
    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'h4250)
      scenario_fail($sformatf("ID reads 0x%08h", id));
    wait_sclk_domain();
    watch_enable = 1'b1;

    for (int s = 0; s < LOADED_SLOTS; s++)
      tap_write(s, random_tap_word());
    reg_read(ADDR_STATUS, status);
    if (status[ST_CMD_ERROR])
      scenario_fail("STATUS.cmd_error after the tap loads");
    host_writes = group_writes(0);
    if (host_writes != LOADED_SLOTS)
      scenario_fail($sformatf("%0d tap loads made %0d tap bank writes", LOADED_SLOTS, host_writes));

    // one whole turn with the loop and the window running, before any reset
    configure();
    wait_marker();
    for (int g = 0; g < GROUPS; g++) begin
      writes_before[g] = group_writes(g);
      changing_before[g] = group_changing_writes(g);
    end
    repeat (TURN_CYCLES) @(posedge sclk);
    for (int g = 0; g < GROUPS; g++) begin
      writes_before[g] = group_writes(g) - writes_before[g];
      changing_before[g] = group_changing_writes(g) - changing_before[g];
      if (writes_before[g] == 0)
        scenario_fail($sformatf("%s: no write in a turn with the loop and the window running", group_name(g)));
    end
    if (changing_before[0] == 0)
      scenario_fail("no tap write-back changed a tap word: the LMS loop made no update");

    foreach (offsets[i])
      reset_round(offsets[i]);
    // the last reset's changes are judged at the bank edges after it
    repeat (8) @(posedge sclk);

    for (int g = 0; g < GROUPS; g++)
      $display("%s: %s, resets %0d, %s, pin changes judged %0d (%0d off the edge step), violations %0d",
               group_name(g),
               (g == 0) ? $sformatf("LMS write-backs before the resets %0d (%0d changed a tap word)", writes_before[g], changing_before[g])
                        : $sformatf("bank writes before the resets %0d", writes_before[g]),
               resets[g], offset_summary(g), group_judged(g), group_off_edge(g), group_violations(g));
    if (bank_reset_watch_pkg::violations > 0)
      $fatal(1, "UNIT FAIL: %0d bank pin changes inside the macro window over %0d resets", bank_reset_watch_pkg::violations, offsets.size());
    $display("UNIT PASS");
    $finish;
  end

endmodule
