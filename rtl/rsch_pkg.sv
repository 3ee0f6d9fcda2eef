// Sizes, field widths and the register map of the read scheduler.
package rsch_pkg;

  // SIZES
  localparam int NUM_QUEUES = 24;        // 24 to 32; identifiers stay 5 bits
  localparam int NUM_BANKS = 16;
  localparam int NUM_GROUPS = 4;
  localparam int BANK_DEPTH = 8;         // pending bundles per (bank, queue)
  localparam int WINDOW = 32;            // outstanding bundles per queue
  localparam int FLIGHT = 8;             // bundles from selection to last read
  localparam int SCAN_CHAINS = 17;       // 16 on clk, the last on reg_clk

  // FIELD WIDTHS
  localparam int QUEUE_BITS = 5;
  localparam int BANK_BITS = 4;
  localparam int ROW_BITS = 15;
  localparam int COLUMN_BITS = 5;
  localparam int LENGTH_BITS = 2;
  localparam int SEQ_BITS = 5;
  localparam int SLOT_BITS = 3;
  localparam int POINTER_BITS = 15;
  localparam int TAG_BITS = QUEUE_BITS + SEQ_BITS;
  localparam int CREDIT_BITS = 8;
  localparam int AGE_BITS = 8;

  // REQUEST SRAM ENTRY
  localparam int REQ_SRAM_WIDTH = 34;
  localparam int REQ_SRAM_ADDR_BITS = QUEUE_BITS + SLOT_BITS;
  localparam int ENTRY_BITS = ROW_BITS + COLUMN_BITS + LENGTH_BITS + SEQ_BITS;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic [LENGTH_BITS-1:0] length;
    logic [SEQ_BITS-1:0] seq;
  } entry_t;

  // SCOREBOARD SRAM
  localparam int SB_SRAM_WIDTH = 64;
  localparam int SB_SRAM_ADDR_BITS = 7;
  localparam int SB_LANE_BITS = 16;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PENALTY = 8'h03;
  localparam logic [7:0] ADDR_T_RC = 8'h10;
  localparam logic [7:0] ADDR_T_RCD = 8'h11;
  localparam logic [7:0] ADDR_T_RPRE = 8'h12;
  localparam logic [7:0] ADDR_T_RRD_S = 8'h13;
  localparam logic [7:0] ADDR_T_RRD_L = 8'h14;
  localparam logic [7:0] ADDR_T_FAW = 8'h15;
  localparam logic [7:0] ADDR_T_CCD_L = 8'h16;
  localparam logic [7:0] ADDR_RELEASES = 8'h20;

  localparam logic [15:0] ID_VALUE = 16'h5253;

  // STATUS BITS
  localparam int STATUS_RQ_RANGE = 0;
  localparam int STATUS_CR_RANGE = 1;
  localparam int STATUS_CR_OVERFLOW = 2;
  localparam int STATUS_CP_STRAY = 3;
  localparam int STATUS_TIMING_REFUSED = 4;
  localparam int STATUS_IDLE = 8;
  localparam int STATUS_READY = 9;

  // TIMING REGISTER DEFAULTS, CLK CYCLES
  localparam logic [6:0] DEFAULT_T_RC = 7'd43;
  localparam logic [5:0] DEFAULT_T_RCD = 6'd13;
  localparam logic [6:0] DEFAULT_T_RPRE = 7'd17;
  localparam logic [3:0] DEFAULT_T_RRD_S = 4'd2;
  localparam logic [3:0] DEFAULT_T_RRD_L = 4'd4;
  localparam logic [5:0] DEFAULT_T_FAW = 6'd15;
  localparam logic [2:0] DEFAULT_T_CCD_L = 3'd2;
  localparam logic [7:0] DEFAULT_PENALTY = 8'd16;

  // SCOREBOARD SWEEP
  localparam int SWEEP_CYCLES = 128;

endpackage
