// ============================================================================
// bcenc_pkg.sv  Shared types and sizes of the encoder
// ============================================================================

package bcenc_pkg;

  // Formats
  localparam logic FORMAT_BC1 = 1'b0;
  localparam logic FORMAT_BC3 = 1'b1;

  // Tile and level geometry
  localparam int TILE_BEATS      = 256;
  localparam int LEVEL_COUNT     = 6;
  localparam int BLOCKS_PER_TILE = 87;

  // Credits
  localparam int TILE_CREDITS  = 2;
  localparam int BLOCK_CREDITS = 4;

  typedef struct packed {
    logic        format;
    logic [15:0] tag;
    logic [2:0]  level;
    logic [5:0]  index;
  } block_info_t;

  typedef logic [23:0] rgb_t;
  typedef logic [31:0] rgba_t;
  typedef logic [15:0] color565_t;
  typedef logic [63:0] linear_texel_t;

endpackage
