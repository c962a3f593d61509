module bpr_reg_port
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output ctrl_t       ctrl_value,
  output logic        ctrl_write,
  input  logic        ctrl_pending,

  output logic        cmd_start,
  output logic        cmd_write,
  output logic [8:0]  cmd_slot,
  output logic [63:0] cmd_word,
  input  logic        cmd_busy,
  input  logic        cmd_done,
  input  logic        cmd_timeout,
  input  logic [63:0] cmd_read_word,

  input  logic        sclk_reset,
  input  logic        slip_event,
  input  logic        tap_sat_event,
  input  logic        drop_event,
  input  logic [15:0] drops,
  input  logic [11:0] turn
);

  localparam ctrl_t CTRL_RESET = ctrl_t'({13'd0, GUARD_RESET});

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CMD,
    DONE
  } state_t;

  state_t      state;
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        accept;
  logic        write;
  logic        cmd_request;
  logic        cmd_refused;
  logic        cmd_failed;

  ctrl_t       ctrl_reg;
  logic [8:0]  tap_slot;
  logic [31:0] tap_lo;
  logic [31:0] tap_hi;
  logic        last_write;
  logic        last_failed;
  logic        slip;
  logic        tap_sat;
  logic        drop;
  logic        cmd_error;
  logic        status_clear;
  logic [31:0] read_value;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // request decode
  assign accept = (state == IDLE) & req_q;
  assign write = accept & we_q;
  assign cmd_request = write & (addr_q == ADDR_TAP_CMD);
  assign cmd_refused = cmd_request & (sclk_reset | cmd_busy);
  assign cmd_start = cmd_request & ~cmd_refused;
  assign cmd_failed = cmd_refused | ((state == WAIT_CMD) & cmd_timeout);

  assign cmd_write = wdata_q[0];
  assign cmd_slot = tap_slot;
  assign cmd_word = {tap_hi, tap_lo};

  assign ctrl_value = ctrl_reg;
  assign ctrl_write = write & ((addr_q == ADDR_CTRL) | (addr_q == ADDR_GUARD));

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_start) begin
            state <= WAIT_CMD;
          end else if (accept) begin
            state <= DONE;
            reg_ack <= 1'b1;
          end
        end
        WAIT_CMD: begin
          if (cmd_done || cmd_timeout) begin
            state <= DONE;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          // wait for the host to drop reg_req, as the registered request lags by a cycle
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reg <= CTRL_RESET;
      tap_slot <= '0;
    end else if (write) begin
      case (addr_q)
        ADDR_CTRL: begin
          ctrl_reg.run <= wdata_q[0];
          ctrl_reg.lms_en <= wdata_q[1];
          ctrl_reg.mu <= wdata_q[4:2];
          ctrl_reg.win_len_m1 <= wdata_q[11:8];
          ctrl_reg.out_shift <= wdata_q[15:12];
        end
        ADDR_GUARD: begin
          ctrl_reg.guard <= wdata_q[15:0];
        end
        ADDR_TAP_SLOT: begin
          tap_slot <= wdata_q[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // tap word, also loaded by an answered read command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_lo <= '0;
      tap_hi <= '0;
    end else if (write && addr_q == ADDR_TAP_LO) begin
      tap_lo <= wdata_q;
    end else if (write && addr_q == ADDR_TAP_HI) begin
      tap_hi <= wdata_q;
    end else if (state == WAIT_CMD && cmd_done && !last_write) begin
      tap_lo <= cmd_read_word[31:0];
      tap_hi <= cmd_read_word[63:32];
    end
  end

  // tap command status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_failed <= 1'b0;
    end else if (cmd_request) begin
      last_write <= wdata_q[0];
      last_failed <= cmd_refused;
    end else if (state == WAIT_CMD && cmd_timeout) begin
      last_failed <= 1'b1;
    end
  end

  // sticky status, an event in the clearing cycle wins
  assign status_clear = write & (addr_q == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
      tap_sat <= 1'b0;
      drop <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      slip <= slip_event | (slip & ~(status_clear & wdata_q[ST_SLIP]));
      tap_sat <= tap_sat_event | (tap_sat & ~(status_clear & wdata_q[ST_TAP_SAT]));
      drop <= drop_event | (drop & ~(status_clear & wdata_q[ST_DROP]));
      cmd_error <= cmd_failed | (cmd_error & ~(status_clear & wdata_q[ST_CMD_ERROR]));
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[0] = ctrl_reg.run;
        read_value[1] = ctrl_reg.lms_en;
        read_value[4:2] = ctrl_reg.mu;
        read_value[11:8] = ctrl_reg.win_len_m1;
        read_value[15:12] = ctrl_reg.out_shift;
      end
      ADDR_GUARD: begin
        read_value[15:0] = ctrl_reg.guard;
      end
      ADDR_STATUS: begin
        read_value[ST_SLIP] = slip;
        read_value[ST_TAP_SAT] = tap_sat;
        read_value[ST_DROP] = drop;
        read_value[ST_CMD_ERROR] = cmd_error;
        read_value[ST_SCLK_RESET] = sclk_reset;
        read_value[ST_CTRL_PENDING] = ctrl_pending;
      end
      ADDR_DROPS: begin
        read_value[15:0] = drops;
      end
      ADDR_TAP_SLOT: begin
        read_value[8:0] = tap_slot;
      end
      ADDR_TAP_LO: begin
        read_value = tap_lo;
      end
      ADDR_TAP_HI: begin
        read_value = tap_hi;
      end
      ADDR_TAP_CMD: begin
        read_value[0] = last_write;
        read_value[1] = last_failed;
      end
      ADDR_TURN: begin
        read_value[11:0] = turn;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (accept && !we_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
