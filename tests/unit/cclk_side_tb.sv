`timescale 1ns / 1ps

module cclk_side_tb;
  import bpr_pkg::*;

  localparam int DROP_BIT = 64 + 20 + 16 + FLAG_DROP;

  logic         clk_s = 1'b0;
  logic         clk_c = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_s_n;
  logic         rst_c_n;
  logic [1:0]   rst_s_stages = 2'b11;
  logic [1:0]   rst_c_stages = 2'b11;
  bit           sclk_run = 1'b0;
  bit           random_tready = 1'b0;

  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         ev_slip = 1'b0;
  logic         ev_tap_sat = 1'b0;
  logic [11:0]  turn_count = '0;
  ctrl_t        ctrl;
  logic         host_req;
  logic         host_we;
  logic [8:0]   host_slot;
  logic [63:0]  host_wdata;
  logic         host_done;
  logic [63:0]  host_rdata;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         probe_event_c;
  int           probe_count;
  int           errors;

  // a stopped sclk restarts on a 0.25 ns grid, which sweeps its phase against cclk
  always #5.0 clk_c = ~clk_c;

  always begin
    if (sclk_run) begin
      #3.75 clk_s = 1'b1;
      #3.75 clk_s = 1'b0;
    end else begin
      #0.25;
    end
  end

  // reset synchronizers as the top builds them
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      rst_s_stages <= '0;
    end else begin
      rst_s_stages <= {rst_s_stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk_c or negedge rst_n) begin
    if (!rst_n) begin
      rst_c_stages <= '0;
    end else begin
      rst_c_stages <= {rst_c_stages[0], 1'b1};
    end
  end

  assign rst_s_n = rst_s_stages[1];
  assign rst_c_n = rst_c_stages[1];

  bpr_cclk_side dut (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .ev_slip(ev_slip),
    .ev_tap_sat(ev_tap_sat),
    .turn_count(turn_count),
    .ctrl(ctrl),
    .host_req(host_req),
    .host_we(host_we),
    .host_slot(host_slot),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // a second event crossing whose pulses are counted
  bpr_event_cdc u_probe (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .event_s(ev_slip),
    .clk_c(clk_c),
    .rst_c_n(rst_c_n),
    .event_c(probe_event_c)
  );

  int cclk_cycle = 0;
  int probe_event_cycle;
  int ack_cycle;

  always @(posedge clk_c) begin
    cclk_cycle <= cclk_cycle + 1;
    if (probe_event_c) begin
      probe_count <= probe_count + 1;
      probe_event_cycle <= cclk_cycle;
    end
    if (reg_ack) begin
      ack_cycle <= cclk_cycle;
    end
  end

  // tap bank model: answers three sclk cycles after host_req
  logic [63:0] tap_bank [512];
  logic        host_busy;
  logic [1:0]  host_wait;
  int          host_accesses = 0;
  logic [8:0]  host_last_slot;

  always @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      host_busy <= 1'b0;
      host_wait <= '0;
      host_done <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_done <= 1'b0;
      if (host_req) begin
        if (host_busy) begin
          $error("host_req while an access is in progress");
        end
        host_busy <= 1'b1;
        host_wait <= 2'd3;
      end else if (host_busy && host_wait != 0) begin
        host_wait <= host_wait - 2'd1;
      end else if (host_busy) begin
        host_busy <= 1'b0;
        host_done <= 1'b1;
        host_accesses <= host_accesses + 1;
        host_last_slot <= host_slot;
        if (host_we) begin
          tap_bank[host_slot] <= host_wdata;
        end else begin
          host_rdata <= tap_bank[host_slot];
        end
      end
    end
  end

  // stream sink and protocol checks
  logic [127:0] sent [int];
  int           sent_count;
  int           received_count;
  int           last_sequence;
  int           gaps;
  int           max_occupancy;
  logic [63:0]  beat0;
  bit           expect_beat1;
  logic         stalled = 1'b0;
  logic [63:0]  stalled_data;
  logic         stalled_last;

  always @(posedge clk_c) begin
    if (stalled && rst_c_n && !(m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tlast == stalled_last)) begin
      $error("beat changed while m_axis_tready was low");
      errors++;
    end
    stalled <= m_axis_tvalid & ~m_axis_tready & rst_c_n;
    stalled_data <= m_axis_tdata;
    stalled_last <= m_axis_tlast;
    if (!rst_c_n && m_axis_tvalid) begin
      $error("m_axis_tvalid in reset");
      errors++;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast != expect_beat1) begin
        $error("tlast %0b on beat %0d", m_axis_tlast, expect_beat1);
        errors++;
      end
      if (!expect_beat1) begin
        beat0 = m_axis_tdata;
        expect_beat1 = 1'b1;
      end else begin
        expect_beat1 = 1'b0;
        check_record({beat0, m_axis_tdata});
      end
    end
  end

  function automatic void check_record(input logic [127:0] record);
    int sequence_number;
    logic [127:0] expected;
    logic dropped_before;
    sequence_number = int'(record[127:113]);
    if (!sent.exists(sequence_number)) begin
      $error("record %0d was never sent", sequence_number);
      errors++;
      return;
    end
    expected = sent[sequence_number];
    sent.delete(sequence_number);
    if (sequence_number <= last_sequence) begin
      $error("record %0d after %0d", sequence_number, last_sequence);
      errors++;
    end
    dropped_before = sequence_number != last_sequence + 1;
    if (dropped_before) begin
      gaps += sequence_number - last_sequence - 1;
    end
    expected[DROP_BIT] = dropped_before;
    if (record !== expected) begin
      $error("record %0d is %h, expected %h", sequence_number, record, expected);
      errors++;
    end
    last_sequence = sequence_number;
    received_count++;
  endfunction

  // sources
  task automatic send_record(input int sequence_number);
    logic [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[127:113] = 15'(sequence_number);
    record[DROP_BIT] = 1'b0;
    sent[sequence_number] = record;
    sent_count++;
    @(negedge clk_s);
    rec_valid = 1'b1;
    rec_data = record;
    @(negedge clk_s);
    rec_valid = 1'b0;
    repeat (3) @(negedge clk_s);
    if (sent_count - received_count > max_occupancy) begin
      max_occupancy = sent_count - received_count;
    end
  endtask

  task automatic send_burst(input int first, input int count);
    logic [127:0] record;
    for (int i = first; i < first + count; i++) begin
      record = {$urandom, $urandom, $urandom, $urandom};
      record[127:113] = 15'(i);
      record[DROP_BIT] = 1'b0;
      sent[i] = record;
      sent_count++;
      @(negedge clk_s);
      rec_valid = 1'b1;
      rec_data = record;
    end
    @(negedge clk_s);
    rec_valid = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int cycles);
    @(negedge clk_c);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_c);
      cycles++;
    end while (!reg_ack && cycles < 200);
    rdata = reg_rdata;
    if (cycles > 70) begin
      $error("register access to %h took %0d cycles", addr, cycles);
      errors++;
    end
    @(negedge clk_c);
    if (reg_ack) begin
      $error("reg_ack longer than one cycle");
      errors++;
    end
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    reg_access(1'b1, addr, wdata, rdata, cycles);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    int cycles;
    reg_access(1'b0, addr, 32'h0, rdata, cycles);
    if ((rdata & mask) !== value) begin
      $error("read %h gave %h, expected %h under mask %h", addr, rdata, value, mask);
      errors++;
    end
  endtask

  task automatic tap_command(input bit write, output int cycles);
    logic [31:0] rdata;
    reg_access(1'b1, ADDR_TAP_CMD, {31'b0, write}, rdata, cycles);
  endtask

  task automatic reset_pulse();
    @(negedge clk_c);
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
  endtask

  task automatic wait_empty();
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(negedge clk_c);
      idle = m_axis_tvalid ? 0 : idle + 1;
    end
  endtask

  // tests
  initial begin
    logic [31:0] rdata;
    int cycles;
    int accesses_before;
    int ties;
    int gaps_before;
    ctrl_t expected_ctrl;

    errors = 0;
    probe_count = 0;
    ties = 0;
    last_sequence = -1;
    for (int i = 0; i < 512; i++) begin
      tap_bank[i] = '0;
    end

    // sclk held still through reset and after it
    sclk_run = 1'b0;
    #1.0;
    rst_n = 1'b0;
    #42.0;
    rst_n = 1'b1;
    repeat (6) @(negedge clk_c);
    expect_read(ADDR_STATUS, 32'h3F, 32'h10);
    tap_command(1'b1, cycles);
    if (cycles > 3) begin
      $error("TAP_CMD in sclk reset took %0d cycles", cycles);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h18);
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h3);
    if (host_accesses != 0) begin
      $error("a refused command reached the bank");
      errors++;
    end
    sclk_run = 1'b1;
    repeat (8) @(negedge clk_c);
    reg_write(ADDR_STATUS, 32'h8);
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);

    // register map
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(ADDR_TAP_LO, 32'h0);
    if (reg_rdata !== ID_VALUE) begin
      $error("reg_rdata changed on a write");
      errors++;
    end
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_read(ADDR_GUARD, 32'hFFFF_FFFF, 32'hC003);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'hFF1F);
    reg_write(ADDR_GUARD, 32'hABCD_5AA5);
    expect_read(ADDR_GUARD, 32'hFFFF_FFFF, 32'h5AA5);
    reg_write(ADDR_TAP_SLOT, 32'hFFFF_FFFF);
    expect_read(ADDR_TAP_SLOT, 32'hFFFF_FFFF, 32'h1FF);
    reg_write(ADDR_TAP_LO, 32'h1234_5678);
    expect_read(ADDR_TAP_LO, 32'hFFFF_FFFF, 32'h1234_5678);
    reg_write(ADDR_TAP_HI, 32'h9ABC_DEF0);
    expect_read(ADDR_TAP_HI, 32'hFFFF_FFFF, 32'h9ABC_DEF0);
    reg_write(8'h28, 32'hFFFF_FFFF);
    expect_read(8'h28, 32'hFFFF_FFFF, 32'h0);
    expect_read(8'hFC, 32'hFFFF_FFFF, 32'h0);
    repeat (10) @(negedge clk_c);
    expected_ctrl = ctrl_t'({1'b1, 1'b1, 3'h7, 4'hF, 4'hF, 16'h5AA5});
    if (ctrl !== expected_ctrl) begin
      $error("ctrl %h, expected %h", ctrl, expected_ctrl);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);
    turn_count = 12'hABC;
    repeat (10) @(negedge clk_c);
    expect_read(ADDR_TURN, 32'hFFFF_FFFF, 32'hABC);

    // tap command answered
    reg_write(ADDR_TAP_SLOT, 32'd5);
    reg_write(ADDR_TAP_LO, 32'h1111_2222);
    reg_write(ADDR_TAP_HI, 32'h3333_4444);
    tap_command(1'b1, cycles);
    $display("FIGURE tap_write_ack_cycles %0d", cycles);
    if (tap_bank[5] !== 64'h3333_4444_1111_2222) begin
      $error("slot 5 holds %h", tap_bank[5]);
      errors++;
    end
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h1);
    reg_write(ADDR_TAP_LO, 32'h0);
    reg_write(ADDR_TAP_HI, 32'h0);
    tap_command(1'b0, cycles);
    expect_read(ADDR_TAP_LO, 32'hFFFF_FFFF, 32'h1111_2222);
    expect_read(ADDR_TAP_HI, 32'hFFFF_FFFF, 32'h3333_4444);
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h0);
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);

    // tap command timed out, frozen, refused, then answered
    reg_write(ADDR_TAP_SLOT, 32'd7);
    reg_write(ADDR_TAP_LO, 32'h7777_0001);
    reg_write(ADDR_TAP_HI, 32'h7777_0002);
    accesses_before = host_accesses;
    sclk_run = 1'b0;
    tap_command(1'b1, cycles);
    $display("FIGURE tap_timeout_ack_cycles %0d", cycles);
    if (cycles < 64) begin
      $error("time-out after %0d cycles", cycles);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h8);
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h3);
    reg_write(ADDR_TAP_SLOT, 32'd9);
    reg_write(ADDR_TAP_LO, 32'h9999_0001);
    reg_write(ADDR_TAP_HI, 32'h9999_0002);
    reg_write(ADDR_STATUS, 32'h8);
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);
    tap_command(1'b1, cycles);
    if (cycles > 3) begin
      $error("refusal took %0d cycles", cycles);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h8);
    sclk_run = 1'b1;
    repeat (20) @(negedge clk_c);
    if (host_accesses != accesses_before + 1 || host_last_slot != 9'd7) begin
      $error("frozen command: %0d accesses, last slot %0d", host_accesses - accesses_before, host_last_slot);
      errors++;
    end
    if (tap_bank[7] !== 64'h7777_0002_7777_0001 || tap_bank[9] !== 64'h0) begin
      $error("slot 7 holds %h, slot 9 holds %h", tap_bank[7], tap_bank[9]);
      errors++;
    end
    tap_command(1'b1, cycles);
    if (tap_bank[9] !== 64'h9999_0002_9999_0001) begin
      $error("slot 9 holds %h", tap_bank[9]);
      errors++;
    end
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h1);
    reg_write(ADDR_STATUS, 32'h8);

    // a read command answered after its time-out leaves the tap word alone
    reg_write(ADDR_TAP_SLOT, 32'd5);
    accesses_before = host_accesses;
    sclk_run = 1'b0;
    tap_command(1'b0, cycles);
    reg_write(ADDR_TAP_LO, 32'hAAAA_5555);
    reg_write(ADDR_TAP_HI, 32'h5555_AAAA);
    sclk_run = 1'b1;
    repeat (20) @(negedge clk_c);
    if (host_accesses != accesses_before + 1) begin
      $error("the frozen read was not made");
      errors++;
    end
    expect_read(ADDR_TAP_LO, 32'hFFFF_FFFF, 32'hAAAA_5555);
    expect_read(ADDR_TAP_HI, 32'hFFFF_FFFF, 32'h5555_AAAA);
    expect_read(ADDR_TAP_CMD, 32'hFFFF_FFFF, 32'h2);
    reg_write(ADDR_STATUS, 32'h8);

    // two control writes with sclk stopped
    sclk_run = 1'b0;
    reg_write(ADDR_CTRL, 32'h0000_3A15);
    expect_read(ADDR_STATUS, 32'h3F, 32'h20);
    reg_write(ADDR_CTRL, 32'h0000_5C0B);
    reg_write(ADDR_GUARD, 32'h0000_8421);
    expect_read(ADDR_STATUS, 32'h3F, 32'h20);
    expected_ctrl = ctrl_t'({1'b1, 1'b1, 3'h2, 4'hC, 4'h5, 16'h8421});
    if (ctrl === expected_ctrl) begin
      $error("ctrl changed with sclk stopped");
      errors++;
    end
    sclk_run = 1'b1;
    repeat (20) @(negedge clk_c);
    if (ctrl !== expected_ctrl) begin
      $error("ctrl %h, expected %h", ctrl, expected_ctrl);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);

    // sticky events in adjacent sclk cycles, over every phase
    for (int phase = 0; phase < 40; phase++) begin
      sclk_run = 1'b0;
      #(0.25 * phase + 0.1);
      sclk_run = 1'b1;
      probe_count = 0;
      @(negedge clk_s);
      ev_slip = 1'b1;
      ev_tap_sat = 1'b1;
      @(negedge clk_s);
      @(negedge clk_s);
      ev_slip = 1'b0;
      ev_tap_sat = 1'b0;
      repeat (20) @(negedge clk_c);
      if (probe_count != 2) begin
        $error("phase %0d: %0d events crossed, expected 2", phase, probe_count);
        errors++;
      end
      expect_read(ADDR_STATUS, 32'h3F, 32'h3);
      reg_write(ADDR_STATUS, 32'h3);
      expect_read(ADDR_STATUS, 32'h3F, 32'h0);
    end

    // a clear that meets an event in its own cycle leaves the bit set
    for (int delay = 0; delay < 48; delay++) begin
      sclk_run = 1'b0;
      #(0.75 * delay + 0.1);
      sclk_run = 1'b1;
      repeat (4) @(negedge clk_s);
      fork
        begin
          @(negedge clk_s);
          ev_slip = 1'b1;
          @(negedge clk_s);
          ev_slip = 1'b0;
        end
        begin
          repeat (delay / 8) @(negedge clk_c);
          reg_write(ADDR_STATUS, 32'h1);
        end
      join
      repeat (12) @(negedge clk_c);
      if (probe_event_cycle == ack_cycle - 1) begin
        ties++;
      end
      expect_read(ADDR_STATUS, 32'h1, (probe_event_cycle >= ack_cycle - 1) ? 32'h1 : 32'h0);
      reg_write(ADDR_STATUS, 32'h1);
    end
    $display("FIGURE clear_event_ties %0d", ties);
    if (ties == 0) begin
      $error("no clear met an event in its cycle");
      errors++;
    end

    // records at full rate
    m_axis_tready = 1'b1;
    for (int i = 0; i < 64; i++) begin
      send_record(i);
    end
    wait_empty();
    $display("FIGURE fifo_max_occupancy_full_rate %0d", max_occupancy);
    if (received_count != 64 || gaps != 0) begin
      $error("full rate: %0d received, %0d lost", received_count, gaps);
      errors++;
    end

    // fill with tready low, drop and recover
    // the output registers hold a ninth record, so the tenth is the first dropped
    m_axis_tready = 1'b0;
    for (int i = 64; i < 84; i++) begin
      send_record(i);
    end
    repeat (10) @(negedge clk_c);
    expect_read(ADDR_DROPS, 32'hFFFF_FFFF, 32'd11);
    expect_read(ADDR_STATUS, 32'h3F, 32'h4);
    reg_write(ADDR_STATUS, 32'h4);
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);
    m_axis_tready = 1'b1;
    repeat (30) @(negedge clk_c);
    if (received_count != 73 || last_sequence != 72) begin
      $error("after the fill: %0d received, last %0d", received_count, last_sequence);
      errors++;
    end
    send_record(84);
    send_record(85);
    wait_empty();
    if (received_count != 75 || gaps != 11) begin
      $error("recovery: %0d received, %0d lost", received_count, gaps);
      errors++;
    end

    // random tready, slower than the records, so some drop
    random_tready = 1'b1;
    for (int i = 86; i < 400; i++) begin
      send_record(i);
    end
    random_tready = 1'b0;
    m_axis_tready = 1'b1;
    wait_empty();
    send_record(400);
    wait_empty();
    repeat (10) @(negedge clk_c);
    reg_access(1'b0, ADDR_DROPS, 32'h0, rdata, cycles);
    $display("FIGURE random_tready_drops %0d", int'(rdata) - 11);
    if (rdata != 32'(gaps) || received_count + gaps != 401) begin
      $error("random tready: DROPS %0d, lost %0d, received %0d", rdata, gaps, received_count);
      errors++;
    end

    // records in every sclk cycle while the FIFO fills
    m_axis_tready = 1'b0;
    gaps_before = gaps;
    send_burst(401, 20);
    m_axis_tready = 1'b1;
    wait_empty();
    send_record(421);
    wait_empty();
    repeat (10) @(negedge clk_c);
    reg_access(1'b0, ADDR_DROPS, 32'h0, rdata, cycles);
    $display("FIGURE burst_drops %0d", gaps - gaps_before);
    if (rdata != 32'(gaps) || received_count + gaps != 422) begin
      $error("burst: DROPS %0d, lost %0d, received %0d", rdata, gaps, received_count);
      errors++;
    end

    // the drop counter stops at its top
    m_axis_tready = 1'b0;
    @(negedge clk_s);
    rec_valid = 1'b1;
    repeat (65560) @(negedge clk_s);
    rec_valid = 1'b0;
    repeat (10) @(negedge clk_c);
    expect_read(ADDR_DROPS, 32'hFFFF_FFFF, 32'hFFFF);

    // reset with records queued and sclk stopped
    m_axis_tready = 1'b0;
    for (int i = 422; i < 427; i++) begin
      send_record(i);
    end
    repeat (4) @(negedge clk_c);
    sclk_run = 1'b0;
    @(negedge clk_c);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    sent.delete();
    wait (rst_c_n);
    cycles = 0;
    while (!reg_ack && cycles < 10) begin
      @(negedge clk_c);
      cycles++;
    end
    if (reg_rdata !== ID_VALUE || cycles != 3) begin
      $error("first access after reset: %h after %0d cycles", reg_rdata, cycles);
      errors++;
    end
    @(negedge clk_c);
    reg_req = 1'b0;
    m_axis_tready = 1'b1;
    expect_read(ADDR_STATUS, 32'h3F, 32'h10);
    expect_read(ADDR_DROPS, 32'hFFFF_FFFF, 32'h0);
    repeat (20) @(negedge clk_c);
    if (m_axis_tvalid) begin
      $error("records survived the reset");
      errors++;
    end
    sclk_run = 1'b1;
    wait (rst_s_n);
    last_sequence = 426;
    received_count = 0;
    gaps = 0;
    for (int i = 427; i < 430; i++) begin
      send_record(i);
    end
    wait_empty();
    if (received_count != 3 || gaps != 0) begin
      $error("after reset: %0d received, %0d lost", received_count, gaps);
      errors++;
    end
    expect_read(ADDR_STATUS, 32'h3F, 32'h0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "cclk side unit test failed");
    end
    $finish;
  end

  // tready pattern
  always @(negedge clk_c) begin
    if (random_tready) begin
      m_axis_tready <= ($urandom % 8) < 3;
    end
  end

  initial begin
    #2_000_000;
    $fatal(1, "watchdog");
  end

endmodule
