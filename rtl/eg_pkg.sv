package eg_pkg;

`ifdef EG_LIST_DEPTH
  localparam int LIST_DEPTH = `EG_LIST_DEPTH;
`else
  localparam int LIST_DEPTH = 6;
`endif

  // card and link geometry
  localparam int LINKS = 20;
  localparam int TOWER_BITS = 12;
  localparam int ROW_BITS = LINKS * TOWER_BITS;
  localparam int TILES = 4;
  localparam int TILE_COLUMNS = 8;
  localparam int TILE_ROW_BITS = TILE_COLUMNS * TOWER_BITS;
  localparam int ROWS = 16;

  // full-width sums
  localparam int SUM22_BITS = 12;
  localparam int SUM35_BITS = 14;
  localparam int XCHG_BITS = 28;

  // configuration fields
  localparam int THRESHOLD_BITS = 12;
  localparam int FRACTION_BITS = 8;

  // output stream
  localparam int OUTPUT_WORDS = 12;

endpackage
