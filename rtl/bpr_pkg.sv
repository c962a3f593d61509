package bpr_pkg;

  // sizing
  localparam int NTAPS = 5;
  localparam int CENTER = (NTAPS - 1) / 2;
  localparam int TAP_W = 12;
  localparam int SAMPLE_W = 8;
  localparam int BIN_W = 12;
  localparam int SLOTS = 512;

  // register map, byte addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_GUARD = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_DROPS = 8'h10;
  localparam logic [7:0] ADDR_TAP_SLOT = 8'h14;
  localparam logic [7:0] ADDR_TAP_LO = 8'h18;
  localparam logic [7:0] ADDR_TAP_HI = 8'h1C;
  localparam logic [7:0] ADDR_TAP_CMD = 8'h20;
  localparam logic [7:0] ADDR_TURN = 8'h24;

  localparam logic [31:0] ID_VALUE = {16'h4250, 8'h01, 4'h0, 4'(NTAPS)};
  localparam logic [15:0] GUARD_RESET = 16'hC003;

  // STATUS bits
  localparam int ST_SLIP = 0;
  localparam int ST_TAP_SAT = 1;
  localparam int ST_DROP = 2;
  localparam int ST_CMD_ERROR = 3;
  localparam int ST_SCLK_RESET = 4;
  localparam int ST_CTRL_PENDING = 5;

  // control fields as they reach sclk
  typedef struct packed {
    logic        run;
    logic        lms_en;
    logic [2:0]  mu;
    logic [3:0]  win_len_m1;
    logic [3:0]  out_shift;
    logic [15:0] guard;
  } ctrl_t;

  // what travels with each cycle's four samples
  typedef struct packed {
    logic [8:0]  slot;
    logic [1:0]  phase;
    logic        turn_start;
    logic        win_open;
    logic        acc_first;
    logic        acc_last;
    logic [5:0]  win_seq;
    logic [11:0] turn;
    logic        slip;
  } tag_t;

  // record flags
  localparam int FLAG_DROP = 0;
  localparam int FLAG_SLIP = 1;
  localparam int FLAG_TAP_SAT = 2;
  localparam int FLAG_HOST_WRITE = 3;

endpackage
