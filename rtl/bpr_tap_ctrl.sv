module bpr_tap_ctrl
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tap_read,
  input  logic [8:0]  tap_read_slot,
  input  logic        resync,
  output logic [63:0] read_taps,

  input  logic        update_valid,
  input  logic [8:0]  update_slot,
  input  logic [63:0] update_taps,
  input  logic        update_saturated,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_slot,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [63:0] host_rdata,

  output logic        ev_tap_sat,
  output logic        ev_host_write,

  output logic        tap_even_enable,
  output logic        tap_even_write,
  output logic [7:0]  tap_even_address,
  output logic [63:0] tap_even_write_data,
  input  logic [63:0] tap_even_read_data,

  output logic        tap_odd_enable,
  output logic        tap_odd_write,
  output logic [7:0]  tap_odd_address,
  output logic [63:0] tap_odd_write_data,
  input  logic [63:0] tap_odd_read_data
);

  // stage j holds the read made j edges before the end of this cycle.
  // The lms update of the read at R drives the pins in the cycle that ends at R+9.
  localparam int UPDATE_AGE = 9;
  localparam int FLIGHT = UPDATE_AGE + 1;

  // read data flops at the pins
  logic [63:0] even_read;
  logic [63:0] odd_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read <= '0;
      odd_read <= '0;
    end else begin
      even_read <= tap_even_read_data;
      odd_read <= tap_odd_read_data;
    end
  end

  // bank of the latest loop read, two edges late
  logic read_parity;
  logic taps_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
      taps_parity <= 1'b0;
    end else begin
      if (tap_read)
        read_parity <= tap_read_slot[0];
      taps_parity <= read_parity;
    end
  end

  assign read_taps = taps_parity ? odd_read : even_read;

  // slots in flight
  logic [FLIGHT:1] flight_valid;
  logic [8:0]      flight_slot [1:FLIGHT];

  // bank arbitration: loop read, then write-back, then host
  logic [1:0] read_now;
  logic [1:0] fresh_write;
  logic [1:0] deferred_write;
  logic [1:0] write_request;
  logic [1:0] write_now;
  logic [1:0] host_now;
  logic [1:0] pending;
  logic       host_waiting;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_now[b] = tap_read & (tap_read_slot[0] == 1'(b));
      fresh_write[b] = update_valid & flight_valid[UPDATE_AGE] & (update_slot[0] == 1'(b)) & ~resync;
      deferred_write[b] = pending[b] & flight_valid[FLIGHT] & ~resync;
      write_request[b] = fresh_write[b] | deferred_write[b];
      write_now[b] = write_request[b] & ~read_now[b];
      host_now[b] = host_waiting & (host_slot[0] == 1'(b)) & ~read_now[b] & ~write_request[b];
    end
  end

  logic host_write_now;

  assign host_write_now = |host_now & host_we;

  // a resync or a host write to the slot cancels its write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      for (int j = 1; j <= FLIGHT; j++)
        flight_slot[j] <= '0;
    end else begin
      flight_valid[1] <= tap_read;
      flight_slot[1] <= tap_read_slot;
      for (int j = 2; j <= FLIGHT; j++) begin
        flight_valid[j] <= flight_valid[j - 1] & ~resync & ~(host_write_now & (flight_slot[j - 1] == host_slot));
        flight_slot[j] <= flight_slot[j - 1];
      end
    end
  end

  // a write-back that meets a loop read waits one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= fresh_write & read_now;
  end

  // bank pins
  // bits above the last tap are written and read as 0
  localparam logic [63:0] TAP_WORD_MASK = {{(64 - NTAPS * TAP_W){1'b0}}, {(NTAPS * TAP_W){1'b1}}};
  logic [63:0] host_word;

  assign host_word = host_wdata & TAP_WORD_MASK;

  always_comb begin
    tap_even_enable = read_now[0] | write_now[0] | host_now[0];
    tap_even_write = write_now[0] | (host_now[0] & host_we);
    if (read_now[0])
      tap_even_address = tap_read_slot[8:1];
    else if (write_request[0])
      tap_even_address = update_slot[8:1];
    else
      tap_even_address = host_slot[8:1];
    tap_even_write_data = write_request[0] ? update_taps : host_word;

    tap_odd_enable = read_now[1] | write_now[1] | host_now[1];
    tap_odd_write = write_now[1] | (host_now[1] & host_we);
    if (read_now[1])
      tap_odd_address = tap_read_slot[8:1];
    else if (write_request[1])
      tap_odd_address = update_slot[8:1];
    else
      tap_odd_address = host_slot[8:1];
    tap_odd_write_data = write_request[1] ? update_taps : host_word;
  end

  // host access: bank edge H, read data at the pins at H+1, done at H+2
  logic host_access;
  logic host_access_read;
  logic host_access_write;
  logic host_access_bank;
  logic host_result;
  logic host_result_read;
  logic host_result_write;
  logic host_result_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting <= 1'b0;
      host_access <= 1'b0;
      host_access_read <= 1'b0;
      host_access_write <= 1'b0;
      host_access_bank <= 1'b0;
      host_result <= 1'b0;
      host_result_read <= 1'b0;
      host_result_write <= 1'b0;
      host_result_bank <= 1'b0;
      host_done <= 1'b0;
      host_rdata <= '0;
      ev_host_write <= 1'b0;
    end else begin
      if (host_req)
        host_waiting <= 1'b1;
      else if (|host_now)
        host_waiting <= 1'b0;
      host_access <= |host_now;
      host_access_read <= |host_now & ~host_we;
      host_access_write <= host_write_now;
      host_access_bank <= host_slot[0];
      host_result <= host_access;
      host_result_read <= host_access_read;
      host_result_write <= host_access_write;
      host_result_bank <= host_access_bank;
      host_done <= host_result;
      ev_host_write <= host_result_write;
      if (host_result_read)
        host_rdata <= (host_result_bank ? odd_read : even_read) & TAP_WORD_MASK;
    end
  end

  // saturation counts only for an update that is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ev_tap_sat <= 1'b0;
    else
      ev_tap_sat <= |write_now & update_saturated;
  end

  // checks
  logic [7:0] even_read_address;
  logic [7:0] odd_read_address;

  assign even_read_address = read_now[0] ? tap_read_slot[8:1] : 8'd0;
  assign odd_read_address = read_now[1] ? tap_read_slot[8:1] : 8'd0;

  one_access_even: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({read_now[0], write_now[0], host_now[0]}));

  one_access_odd: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({read_now[1], write_now[1], host_now[1]}));

  one_pending_even: assert property (@(posedge clk) disable iff (!rst_n)
    fresh_write[0] |-> !pending[0]);

  one_pending_odd: assert property (@(posedge clk) disable iff (!rst_n)
    fresh_write[1] |-> !pending[1]);

  update_matches_read: assert property (@(posedge clk) disable iff (!rst_n)
    update_valid && flight_valid[UPDATE_AGE] |-> update_slot == flight_slot[UPDATE_AGE]);

  // a write-back lands at most 12 edges after the read of its word
  write_back_bound_even: assert property (@(posedge clk) disable iff (!rst_n)
    write_now[0] |->
      ($past(read_now[0], 1) && $past(even_read_address, 1) == tap_even_address) ||
      ($past(read_now[0], 2) && $past(even_read_address, 2) == tap_even_address) ||
      ($past(read_now[0], 3) && $past(even_read_address, 3) == tap_even_address) ||
      ($past(read_now[0], 4) && $past(even_read_address, 4) == tap_even_address) ||
      ($past(read_now[0], 5) && $past(even_read_address, 5) == tap_even_address) ||
      ($past(read_now[0], 6) && $past(even_read_address, 6) == tap_even_address) ||
      ($past(read_now[0], 7) && $past(even_read_address, 7) == tap_even_address) ||
      ($past(read_now[0], 8) && $past(even_read_address, 8) == tap_even_address) ||
      ($past(read_now[0], 9) && $past(even_read_address, 9) == tap_even_address) ||
      ($past(read_now[0], 10) && $past(even_read_address, 10) == tap_even_address) ||
      ($past(read_now[0], 11) && $past(even_read_address, 11) == tap_even_address) ||
      ($past(read_now[0], 12) && $past(even_read_address, 12) == tap_even_address));

  write_back_bound_odd: assert property (@(posedge clk) disable iff (!rst_n)
    write_now[1] |->
      ($past(read_now[1], 1) && $past(odd_read_address, 1) == tap_odd_address) ||
      ($past(read_now[1], 2) && $past(odd_read_address, 2) == tap_odd_address) ||
      ($past(read_now[1], 3) && $past(odd_read_address, 3) == tap_odd_address) ||
      ($past(read_now[1], 4) && $past(odd_read_address, 4) == tap_odd_address) ||
      ($past(read_now[1], 5) && $past(odd_read_address, 5) == tap_odd_address) ||
      ($past(read_now[1], 6) && $past(odd_read_address, 6) == tap_odd_address) ||
      ($past(read_now[1], 7) && $past(odd_read_address, 7) == tap_odd_address) ||
      ($past(read_now[1], 8) && $past(odd_read_address, 8) == tap_odd_address) ||
      ($past(read_now[1], 9) && $past(odd_read_address, 9) == tap_odd_address) ||
      ($past(read_now[1], 10) && $past(odd_read_address, 10) == tap_odd_address) ||
      ($past(read_now[1], 11) && $past(odd_read_address, 11) == tap_odd_address) ||
      ($past(read_now[1], 12) && $past(odd_read_address, 12) == tap_odd_address));

endmodule
