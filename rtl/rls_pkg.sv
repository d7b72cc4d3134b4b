package rls_pkg;

  // sizing
  localparam int MICRO_ROTATIONS = 18;
  localparam int UPDATE_INTERVAL = 2 * MICRO_ROTATIONS + 8;
  localparam int TILE_LATENCY = 4 * MICRO_ROTATIONS + 8;

  // formats
  localparam int WORD_BITS = 18;
  localparam int ELEMENT_BITS = 2 * WORD_BITS;
  localparam int OP_BITS = 3;
  localparam int TAG_BITS = 9;

  // factor shape
  localparam int TILES = 8;
  localparam int ROWS = 16;
  localparam int DESIRED = 2;
  localparam int COLUMN_G = ROWS + DESIRED;
  localparam int ROW_A_SLOTS = ROWS + DESIRED;
  localparam int ROW_B_SLOTS = ROWS + DESIRED - 1;

  // chain operations
  localparam logic [OP_BITS-1:0] OP_UPDATE = 3'd0;
  localparam logic [OP_BITS-1:0] OP_FLUSH = 3'd1;
  localparam logic [OP_BITS-1:0] OP_INIT = 3'd2;
  localparam logic [OP_BITS-1:0] OP_DRAIN = 3'd3;
  localparam logic [OP_BITS-1:0] OP_ENTRY = 3'd4;
  localparam logic [OP_BITS-1:0] OP_LOAD = 3'd5;

  // K = 107922 / 2^16 and 1/K^2 = 24167 / 2^16, wired as signed digits in the tile
  localparam int SCALE_SHIFT = 16;

  // values entering the chain
  localparam int G_START = 32768;
  localparam int FLUSH_UNIT = 1024;

endpackage
