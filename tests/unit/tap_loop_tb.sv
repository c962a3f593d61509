module tap_loop_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bpr_pkg::*;

  localparam int EDGES = 24000;
  localparam int LAG = 5;
  localparam int SLOT_CYCLES = 4;
  localparam int TURN_CYCLES = SLOTS * SLOT_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // front stream
  logic        tap_read = 1'b0;
  logic [8:0]  tap_read_slot = '0;
  logic        resync = 1'b0;
  logic [31:0] smp_data = '0;
  tag_t        smp_tag = '0;
  ctrl_t       smp_ctrl = '0;

  // host port
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [8:0]  host_slot = '0;
  logic [63:0] host_wdata = '0;
  logic        host_done;
  logic [63:0] host_rdata;

  // units
  logic        tap_even_enable;
  logic        tap_even_write;
  logic [7:0]  tap_even_address;
  logic [63:0] tap_even_write_data;
  logic [63:0] tap_even_read_data;
  logic        tap_odd_enable;
  logic        tap_odd_write;
  logic [7:0]  tap_odd_address;
  logic [63:0] tap_odd_write_data;
  logic [63:0] tap_odd_read_data;
  logic [63:0] read_taps;
  logic [63:0] slot_taps;
  logic        update_valid;
  logic [8:0]  update_slot;
  logic [63:0] update_taps;
  logic        update_saturated;
  logic        ev_tap_sat;
  logic        ev_host_write;
  logic        sum_valid;
  tag_t        sum_tag;
  ctrl_t       sum_ctrl;
  logic [3:0]  sum_negative;
  logic [3:0]  sum_nonzero;
  logic [NTAPS+2:0] window_negative;
  logic [NTAPS+2:0] window_nonzero;
  logic        y_valid_early;
  tag_t        y_tag_early;
  logic        y_valid;
  logic [47:0] y_bins;
  tag_t        y_tag;

  bpr_tap_ctrl u_tap_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .tap_read(tap_read),
    .tap_read_slot(tap_read_slot),
    .resync(resync),
    .read_taps(read_taps),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_taps(update_taps),
    .update_saturated(update_saturated),
    .host_req(host_req),
    .host_we(host_we),
    .host_slot(host_slot),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .ev_tap_sat(ev_tap_sat),
    .ev_host_write(ev_host_write),
    .tap_even_enable(tap_even_enable),
    .tap_even_write(tap_even_write),
    .tap_even_address(tap_even_address),
    .tap_even_write_data(tap_even_write_data),
    .tap_even_read_data(tap_even_read_data),
    .tap_odd_enable(tap_odd_enable),
    .tap_odd_write(tap_odd_write),
    .tap_odd_address(tap_odd_address),
    .tap_odd_write_data(tap_odd_write_data),
    .tap_odd_read_data(tap_odd_read_data)
  );

  bpr_sram_256x64 u_tap_even (
    .clk(clk),
    .enable(tap_even_enable),
    .write(tap_even_write),
    .address(tap_even_address),
    .write_data(tap_even_write_data),
    .read_data(tap_even_read_data)
  );

  bpr_sram_256x64 u_tap_odd (
    .clk(clk),
    .enable(tap_odd_enable),
    .write(tap_odd_write),
    .address(tap_odd_address),
    .write_data(tap_odd_write_data),
    .read_data(tap_odd_read_data)
  );

  bpr_fir u_fir (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .smp_ctrl(smp_ctrl),
    .read_taps(read_taps),
    .slot_taps(slot_taps),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_ctrl(sum_ctrl),
    .sum_negative(sum_negative),
    .sum_nonzero(sum_nonzero),
    .window_negative(window_negative),
    .window_nonzero(window_nonzero),
    .y_valid_early(y_valid_early),
    .y_tag_early(y_tag_early),
    .y_valid(y_valid),
    .y_bins(y_bins),
    .y_tag(y_tag)
  );

  bpr_lms u_lms (
    .clk(clk),
    .rst_n(rst_n),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_ctrl(sum_ctrl),
    .sum_negative(sum_negative),
    .sum_nonzero(sum_nonzero),
    .window_negative(window_negative),
    .window_nonzero(window_nonzero),
    .slot_taps(slot_taps),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_taps(update_taps),
    .update_saturated(update_saturated)
  );

  // logs by edge number
  int          edge_count = 0;
  int          read_log [EDGES];
  logic        resync_log [EDGES];
  logic [31:0] sample_log [EDGES];
  tag_t        tag_log [EDGES];
  ctrl_t       ctrl_log [EDGES];
  logic        write_log [EDGES][2];
  logic [7:0]  write_address_log [EDGES][2];
  logic [63:0] write_data_log [EDGES][2];
  logic        host_log [EDGES];
  logic        host_we_log [EDGES];
  int          host_slot_log [EDGES];
  logic [63:0] host_data_log [EDGES];
  logic        y_log [EDGES];
  logic [47:0] y_bins_log [EDGES];
  tag_t        y_tag_log [EDGES];
  logic [63:0] snapshot [EDGES];

  // reference model state
  logic [63:0] model_taps [SLOTS];
  int          last_host_write [SLOTS];
  int          last_read [SLOTS];
  int          last_resync = -1;
  logic        scheduled [2];
  int          scheduled_land [2];
  int          scheduled_read [2];
  int          scheduled_slot [2];
  logic [63:0] scheduled_taps [2];
  logic        scheduled_saturated [2];

  int errors = 0;
  int y_checked = 0;
  int updates_written = 0;
  int updates_cancelled_host = 0;
  int updates_cancelled_resync = 0;
  int updates_deferred = 0;
  int saturations_expected = 0;
  int saturations_seen = 0;
  int host_writes_expected = 0;
  int host_writes_seen = 0;
  int host_reads_checked = 0;
  int turn_read_edge = 0;
  int in_flight_offsets [-4:16];

  function automatic logic signed [7:0] sample_at(int at_edge, int index);
    if (index >= 0)
      return sample_log[at_edge][8 * index +: 8];
    else
      return sample_log[at_edge - 1][8 * (4 + index) +: 8];
  endfunction

  function automatic logic signed [31:0] full_sum(logic [63:0] taps, int at_edge, int index);
    logic signed [31:0] sum;
    sum = 0;
    for (int k = 0; k < NTAPS; k++)
      sum += 32'(signed'(taps[12 * k +: 12])) * 32'(sample_at(at_edge, index - k));
    return sum;
  endfunction

  function automatic int sign_of(logic signed [31:0] value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  task automatic fail(string message);
    $error("%0d: %s", edge_count - LAG, message);
    errors++;
  endtask

  // model of the pins at one edge: at most one write a bank
  task automatic expect_write(int at_edge, int bank, logic [7:0] address, logic [63:0] data,
                              ref logic expected [2], ref logic [7:0] addresses [2], ref logic [63:0] values [2]);
    if (expected[bank])
      fail("model expects two writes to one bank");
    expected[bank] = 1'b1;
    addresses[bank] = address;
    values[bank] = data;
  endtask

  task automatic process_edge(int u);
    logic        expected [2];
    logic [7:0]  addresses [2];
    logic [63:0] values [2];
    int          slot;
    int          phase;
    int          read_edge;
    expected[0] = 1'b0;
    expected[1] = 1'b0;

    if (resync_log[u])
      last_resync = u;

    // host access landing at u
    if (host_log[u]) begin
      slot = host_slot_log[u];
      if (host_we_log[u]) begin
        if (last_read[slot] >= 0 && u - last_read[slot] <= 16)
          in_flight_offsets[u - last_read[slot]]++;
        model_taps[slot] = host_data_log[u];
        last_host_write[slot] = u;
        expect_write(u, slot % 2, 8'(slot / 2), host_data_log[u], expected, addresses, values);
      end else begin
        host_reads_checked++;
        if (host_data_log[u] !== model_taps[slot])
          fail($sformatf("host read of slot %0d: %h, model %h", slot, host_data_log[u], model_taps[slot]));
      end
    end

    // write-backs due at u
    for (int b = 0; b < 2; b++) begin
      if (scheduled[b] && scheduled_land[b] == u) begin
        if (last_host_write[scheduled_slot[b]] > scheduled_read[b]) begin
          updates_cancelled_host++;
          scheduled[b] = 1'b0;
        end else if (last_resync > scheduled_read[b]) begin
          updates_cancelled_resync++;
          scheduled[b] = 1'b0;
        end else if (read_log[u] >= 0 && read_log[u] % 2 == b) begin
          updates_deferred++;
          scheduled_land[b] = u + 1;
        end else begin
          expect_write(u, b, 8'(scheduled_slot[b] / 2), scheduled_taps[b], expected, addresses, values);
          model_taps[scheduled_slot[b]] = scheduled_taps[b];
          if (scheduled_saturated[b])
            saturations_expected++;
          updates_written++;
          scheduled[b] = 1'b0;
        end
      end
    end

    for (int b = 0; b < 2; b++) begin
      if (write_log[u][b] !== expected[b])
        fail($sformatf("bank %0d write %b, model %b", b, write_log[u][b], expected[b]));
      else if (expected[b] && (write_address_log[u][b] !== addresses[b] || write_data_log[u][b] !== values[b]))
        fail($sformatf("bank %0d write %h:%h, model %h:%h", b, write_address_log[u][b], write_data_log[u][b],
                       addresses[b], values[b]));
    end

    // loop read at u
    if (read_log[u] >= 0) begin
      snapshot[u] = model_taps[read_log[u]];
      last_read[read_log[u]] = u;
    end

    // filtered bins of the samples that entered at u
    slot = int'(tag_log[u].slot);
    phase = int'(tag_log[u].phase);
    read_edge = u - 2 - phase;
    if (read_edge > 0 && read_log[read_edge] == slot) begin
      if (!y_log[u])
        fail("no y for a filtered cycle");
      else if (y_tag_log[u] !== tag_log[u])
        fail("y_tag does not match the samples");
      for (int i = 0; i < 4; i++) begin
        logic signed [31:0] shifted;
        logic signed [11:0] expected_bin;
        shifted = full_sum(snapshot[read_edge], u, i) >>> ctrl_log[u].out_shift;
        expected_bin = (shifted > 2047) ? 12'sd2047 : ((shifted < -2048) ? -12'sd2048 : shifted[11:0]);
        if (y_bins_log[u][12 * i +: 12] !== expected_bin)
          fail($sformatf("slot %0d bin %0d: y %0d, model %0d", slot, 4 * phase + i,
                         signed'(y_bins_log[u][12 * i +: 12]), expected_bin));
      end
      y_checked++;
    end

    // lms update of a slot whose four cycles ended at u
    if (phase == 3 && read_edge > 0 && read_log[read_edge] == slot && ctrl_log[u].lms_en && ctrl_log[u].mu != 0) begin
      logic [63:0] taps;
      logic [63:0] next;
      logic        saturated;
      logic        complete;
      complete = 1'b1;
      for (int p = 0; p < 4; p++)
        if (int'(tag_log[u - 3 + p].slot) != slot || int'(tag_log[u - 3 + p].phase) != p)
          complete = 1'b0;
      if (complete) begin
        taps = snapshot[read_edge];
        next = taps;
        saturated = 1'b0;
        for (int k = 0; k < NTAPS; k++) begin
          int correlation;
          int moved;
          if (k == CENTER)
            continue;
          correlation = 0;
          for (int p = 0; p < 4; p++)
            for (int i = 0; i < 4; i++)
              if (ctrl_log[u - 3 + p].guard[4 * p + i])
                correlation += sign_of(full_sum(taps, u - 3 + p, i)) * sign_of(32'(sample_at(u - 3 + p, i - k)));
          moved = int'(signed'(taps[12 * k +: 12])) - int'(ctrl_log[u].mu) * correlation;
          if (moved > 2047) begin
            moved = 2047;
            saturated = 1'b1;
          end else if (moved < -2048) begin
            moved = -2048;
            saturated = 1'b1;
          end
          next[12 * k +: 12] = 12'(moved);
        end
        if (scheduled[slot % 2])
          fail("model has two write-backs pending in one bank");
        scheduled[slot % 2] = 1'b1;
        scheduled_land[slot % 2] = read_edge + 9;
        scheduled_read[slot % 2] = read_edge;
        scheduled_slot[slot % 2] = slot;
        scheduled_taps[slot % 2] = next;
        scheduled_saturated[slot % 2] = saturated;
      end
    end
  endtask

  // front stream state: read side leads the samples by two cycles
  logic       running = 1'b0;
  int         read_slot = 0;
  int         read_phase = 0;
  int         previous_slot = 0;
  int         previous_phase = 0;
  logic       previous_valid = 1'b0;
  logic       previous_resync = 1'b0;
  logic       delayed_valid = 1'b0;
  int         delayed_slot = 0;
  int         delayed_phase = 0;
  logic       delayed_resync = 1'b0;
  ctrl_t      next_ctrl = '0;
  int         turn = 0;
  int         resync_slot [$];
  int         resync_phase [$];
  logic [7:0] zero_rate = 8'd32;

  function automatic logic [7:0] random_sample();
    logic [7:0] value;
    value = 8'($urandom);
    if (8'($urandom) < zero_rate)
      value = '0;
    return value;
  endfunction

  always @(posedge clk) begin
    int next_slot;
    int next_phase;
    logic forced;
    edge_count++;

    // record the cycle that this edge ends
    if (edge_count < EDGES) begin
      read_log[edge_count] = tap_read ? int'(tap_read_slot) : -1;
      resync_log[edge_count] = resync;
      sample_log[edge_count] = smp_data;
      tag_log[edge_count] = smp_tag;
      ctrl_log[edge_count] = smp_ctrl;
      write_log[edge_count][0] = tap_even_enable & tap_even_write;
      write_address_log[edge_count][0] = tap_even_address;
      write_data_log[edge_count][0] = tap_even_write_data;
      write_log[edge_count][1] = tap_odd_enable & tap_odd_write;
      write_address_log[edge_count][1] = tap_odd_address;
      write_data_log[edge_count][1] = tap_odd_write_data;
      host_log[edge_count] = 1'b0;
      y_log[edge_count] = 1'b0;
      if (tap_read && tap_read_slot == 0)
        turn_read_edge = edge_count;
      if (host_done && edge_count >= 3) begin
        host_log[edge_count - 3] = 1'b1;
        host_we_log[edge_count - 3] = host_we;
        host_slot_log[edge_count - 3] = int'(host_slot);
        host_data_log[edge_count - 3] = host_we ? host_wdata : host_rdata;
      end
      if (y_valid && edge_count >= 4) begin
        y_log[edge_count - 4] = 1'b1;
        y_bins_log[edge_count - 4] = y_bins;
        y_tag_log[edge_count - 4] = y_tag;
      end
      if (ev_tap_sat)
        saturations_seen++;
      if (ev_host_write)
        host_writes_seen++;
    end

    if (rst_n && edge_count > LAG + 8 && edge_count - LAG < EDGES)
      process_edge(edge_count - LAG);

    // next read-side cycle
    next_slot = read_slot;
    next_phase = read_phase;
    forced = 1'b0;
    if (running && previous_valid) begin
      next_phase = (read_phase + 1) % 4;
      next_slot = (next_phase == 0) ? (read_slot + 1) % SLOTS : read_slot;
    end
    if (running && resync_slot.size() > 0 && next_slot == resync_slot[0] && next_phase == resync_phase[0]) begin
      void'(resync_slot.pop_front());
      void'(resync_phase.pop_front());
      next_slot = 0;
      next_phase = 0;
      forced = 1'b1;
    end
    tap_read <= running && next_phase == 0;
    tap_read_slot <= 9'(next_slot);
    resync <= running && forced;
    read_slot = next_slot;
    read_phase = next_phase;

    // samples two cycles behind
    smp_data <= running ? {random_sample(), random_sample(), random_sample(), random_sample()} : '0;
    if (delayed_valid) begin
      tag_t tag;
      tag = smp_tag;
      tag.slot = 9'(delayed_slot);
      tag.phase = 2'(delayed_phase);
      tag.turn_start = (delayed_slot == 0 && delayed_phase == 0);
      tag.slip = delayed_resync;
      if (tag.turn_start) begin
        tag.turn = 12'(turn);
        turn++;
        smp_ctrl <= next_ctrl;
      end
      smp_tag <= tag;
    end
    delayed_valid = previous_valid;
    delayed_slot = previous_slot;
    delayed_phase = previous_phase;
    delayed_resync = previous_resync;
    previous_valid = running;
    previous_slot = next_slot;
    previous_phase = next_phase;
    previous_resync = forced;
  end

  // host port, driven between edges
  task automatic host_access(logic write, int slot, logic [63:0] data);
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_slot = 9'(slot);
    host_wdata = data;
    @(negedge clk);
    host_req = 1'b0;
    while (!host_done)
      @(negedge clk);
  endtask

  function automatic logic [63:0] random_taps(int limit);
    logic [63:0] taps;
    taps = '0;
    for (int k = 0; k < NTAPS; k++)
      taps[12 * k +: 12] = 12'(int'($urandom_range(2 * limit)) - limit);
    return taps;
  endfunction

  task automatic wait_turns(int count);
    int target;
    target = turn + count;
    while (turn < target)
      @(negedge clk);
  endtask

  initial begin
    int target;
    for (int s = 0; s < SLOTS; s++) begin
      last_host_write[s] = -1;
      last_read[s] = -1;
    end
    for (int j = -4; j <= 16; j++)
      in_flight_offsets[j] = 0;
    scheduled[0] = 1'b0;
    scheduled[1] = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // starting taps, a few at the limits so that updates saturate
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] taps;
      taps = random_taps(s % 16 == 5 ? 2048 : 900);
      if (s % 16 == 5)
        taps = {16'd0, 12'h7FF, 12'h800, 12'h7FF, 12'h800};
      host_access(1'b1, s, taps);
      host_writes_expected++;
    end

    // two turns without adaptation
    next_ctrl = '{run: 1'b1, lms_en: 1'b0, mu: 3'd0, win_len_m1: 4'd0, out_shift: 4'd3, guard: GUARD_RESET};
    running = 1'b1;
    wait_turns(2);
    next_ctrl.lms_en = 1'b1;
    next_ctrl.mu = 3'd1;
    wait_turns(1);
    next_ctrl.mu = 3'd2;
    next_ctrl.out_shift = 4'd5;
    next_ctrl.guard = 16'hF00F;
    wait_turns(1);

    // host writes at every offset of a slot's loop
    for (int j = 0; j < 18; j++) begin
      int slot;
      int read_edge;
      slot = 16 + 8 * j;
      read_edge = turn_read_edge + SLOT_CYCLES * slot;
      target = read_edge + (j - 4) - 2;
      while (edge_count < target - 1)
        @(negedge clk);
      host_access(1'b1, slot, random_taps(900));
      host_writes_expected++;
    end

    // early, late, doubled and on-time markers
    wait_turns(1);
    resync_slot = '{40, 30, 20, 1, 0, 60};
    resync_phase = '{2, 1, 3, 0, 0, 0};
    while (resync_slot.size() > 0)
      @(negedge clk);
    repeat (200) @(negedge clk);

    // read back with the loop frozen
    next_ctrl.lms_en = 1'b0;
    wait_turns(2);
    repeat (20) @(negedge clk);
    for (int s = 0; s < SLOTS; s++)
      host_access(1'b0, s, '0);
    repeat (2 * LAG + 20) @(negedge clk);

    for (int j = 1; j <= 12; j++)
      $display("host write at R+%0d of an in-flight slot: %0d", j, in_flight_offsets[j]);
    $display("y cycles checked %0d, write-backs %0d, deferred %0d, cancelled by host %0d, by resync %0d",
             y_checked, updates_written, updates_deferred, updates_cancelled_host, updates_cancelled_resync);
    $display("saturations %0d of %0d, host writes %0d of %0d, host reads checked %0d",
             saturations_seen, saturations_expected, host_writes_seen, host_writes_expected, host_reads_checked);

    if (y_checked < 4 * TURN_CYCLES)
      fail("too few y cycles checked");
    if (updates_written < SLOTS)
      fail("too few write-backs");
    if (updates_cancelled_host < 8 || updates_cancelled_resync < 4)
      fail("too few cancelled write-backs");
    if (saturations_seen != saturations_expected || saturations_expected == 0)
      fail("saturation events do not match the model");
    if (host_writes_seen != host_writes_expected)
      fail("host write events do not match");
    if (host_reads_checked != SLOTS)
      fail("not every slot was read back");
    // R+1 belongs to the write-back of slot s-2, R+8 and R+9 to loop accesses
    for (int j = 2; j <= 7; j++)
      if (in_flight_offsets[j] == 0)
        fail($sformatf("no host write at R+%0d", j));

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
