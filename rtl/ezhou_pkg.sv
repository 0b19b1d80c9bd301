// Ezhou-HIST shared parameters

package ezhou_pkg;

  // Bank count
  parameter int NUM_BANKS = 10;

  // Bank geometry
  localparam int BINS_PER_BANK = 8192;
  localparam int LANES = 4;
  localparam int WORD_WIDTH = 11;
  localparam int LANE_WIDTH = 2;
  localparam int COUNTER_WIDTH = 16;
  localparam int DATA_WIDTH = LANES * COUNTER_WIDTH;

  // Derived widths
  localparam int BANK_WIDTH = (NUM_BANKS > 1) ? $clog2(NUM_BANKS) : 1;
  localparam int INDEX_WIDTH = WORD_WIDTH + LANE_WIDTH;

  // Capacity in rows of 128 radial bins
  localparam int CAPACITY_ROWS = NUM_BANKS * BINS_PER_BANK / 128;

  // Queue and skid sizes
  localparam int QUEUE_DEPTH = 8;
  localparam int SKID_DEPTH = 10;

  // Bank owner
  typedef enum logic [1:0] {
    OWNER_IDLE    = 2'd0,
    OWNER_CLEAR   = 2'd1,
    OWNER_READOUT = 2'd2,
    OWNER_BIST    = 2'd3
  } owner_t;

  // One counter update
  typedef struct packed {
    logic [WORD_WIDTH-1:0] word;
    logic [LANE_WIDTH-1:0] lane;
    logic                  prompt;
  } update_t;

endpackage
