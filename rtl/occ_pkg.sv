// =============================================================================
// occ_pkg.sv : Twister-OCC sizes, formats and register map
// =============================================================================

package occ_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TILES        = 16;
  localparam int LANES        = 8;
  localparam int TILE_CHAINS  = 4;
  localparam int QUARTERS     = 4;
  localparam int SCAN_CHAINS  = QUARTERS * TILE_CHAINS + 3;
  localparam int TILE_BITS    = (TILES > 1) ? $clog2(TILES) : 1;

  // ---------------------------------------------------------------------------
  // Sample slot (32 bits, lane j at bits 32j+31:32j)
  // ---------------------------------------------------------------------------
  localparam int SLOT_W       = 32;
  localparam int SLOT_DEPTH   = 0;
  localparam int SLOT_X       = 16;
  localparam int SLOT_Y       = 23;
  localparam int SLOT_VALID   = 30;
  localparam int SLOT_LAST    = 31;

  localparam logic [15:0] DEPTH_EMPTY = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Triangle beat (256 bits), edge k at 56k
  // ---------------------------------------------------------------------------
  localparam int TRI_EDGE_W   = 56;
  localparam int TRI_Z0       = 168;
  localparam int TRI_ZDX      = 194;
  localparam int TRI_ZDY      = 214;
  localparam int TRI_SLOPE    = 234;
  localparam int TRI_HELD_W   = 242;
  localparam int TRI_VALID    = 254;
  localparam int TRI_LAST     = 255;
  localparam int TRI_BUS_W    = 128;

  // ---------------------------------------------------------------------------
  // Mask beat
  // ---------------------------------------------------------------------------
  localparam int MASK_W       = 128;
  localparam int MASK_BEATS   = 4;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam logic [7:0] RING_NODE      = 8'h3C;
  localparam int         RING_CMD_WRITE = 7;

  localparam logic [3:0] REG_CTRL       = 4'h0;
  localparam logic [3:0] REG_TILE_EN    = 4'h1;
  localparam logic [3:0] REG_LANES      = 4'h2;
  localparam logic [3:0] REG_BIN_COUNT  = 4'h3;
  localparam logic [3:0] REG_STATUS     = 4'h4;
  localparam logic [3:0] REG_ERROR      = 4'h5;
  localparam logic [3:0] REG_TILE_ACT   = 4'h6;

  localparam logic [15:0] TILE_EN_RESET = 16'((32'd1 << TILES) - 1);

endpackage
