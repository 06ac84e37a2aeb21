// ============================================================================
// lrx_pkg.sv : Eldana-LRX parameters and record formats
// ============================================================================

package lrx_pkg;

  // Sizes
  localparam int SEARCH_LANES     = 12;
  localparam int CANDIDATES       = 1024;
  localparam int HOPS             = 8;
  localparam int PIXELS_PER_HALF  = 32;
  localparam int FIFO_DEPTH       = 8;
  localparam int FLAG_QUEUE_DEPTH = 8;
  localparam int DEADLINE_MARGIN  = 48;
  localparam int SCAN_CHAINS      = 4;
  localparam int CHANNELS         = 4;

  // Pixel cycles at L lanes
  localparam int PIXEL_CYCLES = (CANDIDATES * HOPS + SEARCH_LANES - 1) / SEARCH_LANES;

  // Hop record fields
  localparam int REC_PIXEL_LSB   = 56;
  localparam int REC_HOP_LSB     = 53;
  localparam int REC_FREQ_LSB    = 45;
  localparam int REC_PHASE_LSB   = 29;
  localparam int REC_AMP_LSB     = 13;
  localparam int REC_MISSING_BIT = 12;

  typedef struct packed {
    logic [7:0]  pixel;
    logic [2:0]  hop;
    logic [7:0]  freq;
    logic [15:0] phase;
    logic [15:0] amp;
    logic        missing;
    logic [11:0] zero;
  } hop_record_t;

  // Search result fields
  typedef struct packed {
    logic [7:0]  pixel;
    logic [9:0]  range;
    logic [18:0] cost;
    logic [7:0]  interference;
    logic [7:0]  missing;
    logic [10:0] amplitude;
  } result_t;

  // Point stream fields
  typedef struct packed {
    logic [7:0]  pixel;
    logic [1:0]  channel;
    logic [9:0]  range;
    logic [16:0] cost;
    logic [7:0]  interference;
    logic [7:0]  missing;
    logic [10:0] amplitude;
  } point_t;

endpackage
