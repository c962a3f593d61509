`timescale 1ns / 1ps

// The banks' clock gate (u_rst_bank.u_gate) when rst_n falls at each phase of the sclk cycle.
// rst_n falls at 0.05 ns, then every 0.1 ns from 0.1 ns to 7.4 ns, and at 7.45 ns after a rising sclk edge, with the
// sclk domain out of reset, and holds for 45 ns. For each fall:
// - the gate's enable (GATE) moves only in the time step of a rising edge of the gate's clock (CLK), so the gate's
//   latch settles in the low phase before each edge: no change of GATE at any other time;
// - every edge of the banks' clock (GCLK) comes in the time step of the same edge of CLK, a whole pulse;
// - E1, the first rising edge after the fall, reaches the banks; E2 and E3 do not; E4 and E5 do.
module bank_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SCLK_HALF_NS = 3.75;
  localparam realtime CCLK_HALF_NS = 5.0;
  localparam realtime RESET_LOW_NS = 45.0;
  localparam int SETTLE_CYCLES = 16;
  localparam int FAIL_LINES = 40;

  logic        sclk = 1'b0;
  logic        cclk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  bpr_top dut (
    .sclk(sclk),
    .adc_data(32'h0),
    .adc_rev(1'b0),
    .cclk(cclk),
    .rst_n(rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_dom(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(SCLK_HALF_NS) sclk = ~sclk;

  initial begin
    #1.3;
    forever #(CCLK_HALF_NS) cclk = ~cclk;
  end

  // a realtime argument: a product of $realtime cast to longint reads 0 in this simulator
  function automatic longint to_ps(realtime t_ns);
    return longint'(t_ns * 1000.0);
  endfunction

  int     failures = 0;
  int     fail_lines = 0;
  bit     watching = 1'b0;
  real    phase_ns = 0.0;
  longint rise_ps = -1;
  longint fall_ps = -1;
  int     clk_rises = 0;
  int     bank_rises = 0;
  int     enable_changes = 0;
  int     enable_off_edge = 0;

  function automatic void fail(string what);
    failures++;
    if (fail_lines < FAIL_LINES) begin
      fail_lines++;
      $display("UNIT FAIL: rst_n fell %0.2f ns after an sclk edge: %s", phase_ns, what);
    end
  endfunction

  always @(posedge dut.u_rst_bank.u_gate.CLK) begin
    rise_ps = to_ps($realtime);
    clk_rises++;
  end

  always @(negedge dut.u_rst_bank.u_gate.CLK)
    fall_ps = to_ps($realtime);

  always @(dut.u_rst_bank.u_gate.GATE) begin
    if (watching) begin
      enable_changes++;
      if (to_ps($realtime) != rise_ps) begin
        enable_off_edge++;
        fail($sformatf("the gate's enable moved to %b at %0.3f ns, %0.3f ns after the last rising edge of its clock",
                       dut.u_rst_bank.u_gate.GATE, $realtime, real'(to_ps($realtime) - rise_ps) / 1000.0));
      end
    end
  end

  always @(posedge dut.u_rst_bank.u_gate.GCLK) begin
    bank_rises++;
    if (watching && to_ps($realtime) != rise_ps)
      fail($sformatf("a bank clock edge at %0.3f ns, off the gate's clock edge at %0.3f ns", $realtime,
                     real'(rise_ps) / 1000.0));
  end

  always @(negedge dut.u_rst_bank.u_gate.GCLK)
    if (watching && to_ps($realtime) != fall_ps)
      fail($sformatf("the bank clock fell at %0.3f ns, off the gate's clock fall at %0.3f ns: not a whole pulse",
                     $realtime, real'(fall_ps) / 1000.0));

  // one reset whose fall comes phase after a rising sclk edge; E1 to E5 are the rising edges after the fall
  task automatic reset_at(real phase);
    int bank_before;
    bit expect_edge [1:5];
    expect_edge[1] = 1'b1;
    expect_edge[2] = 1'b0;
    expect_edge[3] = 1'b0;
    expect_edge[4] = 1'b1;
    expect_edge[5] = 1'b1;
    @(posedge sclk);
    phase_ns = phase;
    #(phase);
    rst_n = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      bank_before = bank_rises;
      @(posedge sclk);
      #0.5;
      if ((bank_rises != bank_before) != expect_edge[k])
        fail($sformatf("E%0d gave %0d bank clock edges, want %0d", k, bank_rises - bank_before, expect_edge[k]));
    end
    #(RESET_LOW_NS - 5 * 2.0 * SCLK_HALF_NS > 0 ? RESET_LOW_NS - 5 * 2.0 * SCLK_HALF_NS : 0.0);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge sclk);
  endtask

  initial begin
    real phases[$];
    #1.0;
    rst_n = 1'b0;
    #60.0;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge sclk);
    if (dut.u_rst_bank.rst_bank_n !== 1'b1)
      $fatal(1, "UNIT FAIL: the bank reset is not released %0d cycles after the power-up reset", SETTLE_CYCLES);
    phases.push_back(0.05);
    for (int k = 1; k <= 74; k++)
      phases.push_back(0.1 * real'(k));
    phases.push_back(7.45);
    watching = 1'b1;
    foreach (phases[i])
      reset_at(phases[i]);
    watching = 1'b0;
    if (enable_changes < 2 * phases.size())
      $fatal(1, "UNIT FAIL: the gate's enable moved %0d times over %0d resets, want at least two a reset",
             enable_changes, phases.size());
    if (enable_off_edge != 0)
      $display("UNIT FAIL: the gate's enable moved %0d times off a rising edge of its clock over %0d resets",
               enable_off_edge, phases.size());
    if (failures != 0)
      $fatal(1, "UNIT FAIL: %0d checks failed over %0d resets", failures, phases.size());
    $display("bank gate: %0d resets at 0.05 to 7.45 ns after an sclk edge, %0d moves of the gate's enable, each at a rising edge of its clock; E1 passes, E2 and E3 blocked, E4 on",
             phases.size(), enable_changes);
    $display("UNIT PASS");
    $finish;
  end

endmodule
