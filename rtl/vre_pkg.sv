// -----------------------------------------------------------------------------
// vre_pkg.sv  Shared constants and bus codes
// -----------------------------------------------------------------------------

package vre_pkg;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------

  localparam int TILE_ROWS      = 4;
  localparam int COLUMNS        = 3;
  localparam int SCAN_TILE      = 8;
  localparam int SCAN_TOP       = 32;

  // ---------------------------------------------------------------------------
  // Column bus
  // ---------------------------------------------------------------------------

  localparam int BUS_W          = 256;
  localparam int MASK_W         = 4;
  localparam int KIND_W         = 2;
  localparam int INDEX_W        = 2;
  localparam int TAG_W          = 20;

  localparam logic [KIND_W-1:0] KIND_FRAME = 2'd0;
  localparam logic [KIND_W-1:0] KIND_DESC  = 2'd1;
  localparam logic [KIND_W-1:0] KIND_BRICK = 2'd2;
  localparam logic [KIND_W-1:0] KIND_EMPTY = 2'd3;

  localparam int FRAME_BEATS    = 3;
  localparam int DESC_BEATS     = 3;
  localparam int BRICK_BEATS    = 4;
  localparam int EMPTY_BEATS    = 1;

  // ---------------------------------------------------------------------------
  // Return chain
  // ---------------------------------------------------------------------------

  localparam int BRICK_ID_W     = 18;
  localparam int ROW_W          = 2;
  localparam int PIX_DATA_W     = 52;

  // ---------------------------------------------------------------------------
  // Tile contents
  // ---------------------------------------------------------------------------

  localparam int RAYS           = 8;
  localparam int BRICK_SLOTS    = 5;
  localparam int BRICK_IMAGE_W  = 1000;
  localparam int TABLE_ENTRIES  = 17;
  localparam int POSITION_W     = 20;
  localparam int COUNT_W        = 12;
  localparam int STEP_W         = 16;
  localparam int ACCUM_W        = 12;

endpackage
