// Shared widths and timing constants of the cluster and its force tile.
package hambo_pkg;

  // WORD FORMATS
  localparam int COORD_BITS  = 32;
  localparam int MASS_BITS   = 20;   // sign, 8-bit biased exponent, 11-bit significand
  localparam int WORD_BITS   = 128;
  localparam int TAG_BITS    = 16;
  localparam int TERM_BITS   = 40;
  localparam int ACC_BITS    = 48;
  localparam int RESULT_BITS = TAG_BITS + 4 * ACC_BITS;   // 208

  // CONFIGURATION
  localparam int SOFTENING_BITS = 20;
  localparam int SCALE_BITS     = 8;

  // PIPELINE
  localparam int TILES           = 8;
  localparam int TILE_LATENCY    = 24;   // tile input ports to output ports, in cycles
  localparam int PASS_LATENCY    = 40;   // first read of a pass's final round to its first result
  localparam int READ_AHEAD      = 9;    // first read of a round to the round's first broadcast
  localparam int MIN_PASS_SPACING = 8;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS      = TILES * TILE_SCAN_CHAINS + 1;   // the last one is the ring's

endpackage
