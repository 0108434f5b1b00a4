// ============================================================================
// fdg_pkg.sv : sizes and formats of the focal-delay generator
// ============================================================================

package fdg_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES        = 2;               // lanes per distance tile
  localparam int TILES        = 4;
  localparam int CHANNELS     = LANES * TILES;   // delays per cycle
  localparam int BANKS        = CHANNELS;        // coordinate banks
  localparam int SLOTS        = CHANNELS / 2;    // interleaved receive lines
  localparam int GROUPS       = 64 / CHANNELS;   // groups per aperture
  localparam int FRAME        = SLOTS * GROUPS;  // cycles per frame

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int COORD_W      = 18;              // coordinate, two's complement
  localparam int DIFF_W       = 19;              // coordinate difference
  localparam int RADICAND_W   = 38;              // exact sum of squares
  localparam int ROOT_W       = 19;              // truncated square root
  localparam int LENS_W       = 20;              // lens offset, unsigned
  localparam int DELAY_W      = 20;              // delay, unsigned, saturating
  localparam int STEP_W       = 14;              // focus step, 6 fraction bits
  localparam int STEP_FRAC    = 6;
  localparam int COUNT_W      = 12;              // focal points per line
  localparam int ELEM_W       = 2 * COORD_W + LENS_W;

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  localparam int TILE_LATENCY = 11;              // tile port register to port register
  localparam int READ_TO_OUT  = TILE_LATENCY + 3; // bank read to delay stream

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int TILE_CHAINS  = 10;
  localparam int TOP_CHAINS   = 16;
  localparam int SCAN_CHAINS  = TOP_CHAINS + TILES * TILE_CHAINS;

endpackage
