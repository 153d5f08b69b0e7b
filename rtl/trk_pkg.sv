// ============================================================================
// trk_pkg.sv : Carnlough-TRK sizes and shared constants
// ============================================================================

package trk_pkg;

  // Sizes
  localparam int MF_TAPS     = 7;
  localparam int LAG         = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int FILL_MARGIN = 48;
  localparam int SETTLE_DECISIONS = 16384;

  // Register limits
  localparam int SKEW_MAX    = 1000;
  localparam int INT_LEN_MIN = 10;
  localparam int INT_LEN_MAX = 20;

endpackage
