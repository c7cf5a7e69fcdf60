// Shared widths and codes
package acc_pkg;

  // Mantissa width; 28, 32 or 36
  localparam int ACC_WIDTH = 28;

  // Width of a mantissa shift distance; a shift of ACC_WIDTH - 1 or more leaves only sign bits
  localparam int SHIFT_BITS = $clog2(ACC_WIDTH);

  // Low bits of the alignment distance, applied in loop stage 1; the rest wait for stage 2
  localparam int FINE_SHIFT_BITS = 3;

  localparam int LANES = 16;
  localparam int BANKS = 4;
  localparam int ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int TILES = 8;
  localparam int TILE_BITS = 3;

  localparam int EXP_BITS = 10;
  localparam int EXP_MIN = -512;
  localparam int EXP_MAX = 511;

  localparam int MANT_BITS = LANES * ACC_WIDTH;
  localparam int EXP_WORD_BITS = 64;
  localparam int BLOCK_BITS = MANT_BITS + EXP_WORD_BITS;
  localparam int MANT_MACROS = MANT_BITS / 64;

  localparam int LINE_BITS = 512;
  localparam int LINE_ADDR_BITS = 26;
  localparam int LINE_COUNT_BITS = 9;

  // Lane special codes in the exponent word
  localparam logic [1:0] SPECIAL_NONE = 2'b00;
  localparam logic [1:0] SPECIAL_POS_INF = 2'b01;
  localparam logic [1:0] SPECIAL_NEG_INF = 2'b10;
  localparam logic [1:0] SPECIAL_NAN = 2'b11;

  // Output formats
  localparam logic [1:0] FORMAT_BF16 = 2'd0;
  localparam logic [1:0] FORMAT_E4M3 = 2'd1;
  localparam logic [1:0] FORMAT_E5M2 = 2'd2;

  // Row data at the matrix-unit port and per bank
  localparam int COLUMN_BITS = 32;
  localparam int SLICE_DATA_BITS = LANES * COLUMN_BITS;
  localparam int ROW_DATA_BITS = BANKS * SLICE_DATA_BITS;

  // Tile descriptor fields
  localparam int TILE_COUNT_BITS = 8;
  localparam int TILE_SCALE_BITS = 8;

  // Row states kept by the sequencer
  localparam logic [1:0] ROW_FREE = 2'd0;
  localparam logic [1:0] ROW_ACCUM = 2'd1;
  localparam logic [1:0] ROW_CLOSING = 2'd2;
  localparam logic [1:0] ROW_FINISHED = 2'd3;

  // Tile states as read from TILE_STATE
  localparam logic [2:0] TILE_IDLE = 3'd0;
  localparam logic [2:0] TILE_ARMED = 3'd1;
  localparam logic [2:0] TILE_CANCELLING = 3'd2;
  localparam logic [2:0] TILE_DONE = 3'd3;
  localparam logic [2:0] TILE_CANCELLED = 3'd4;

  // Error kinds in ERROR_INFO
  localparam logic [2:0] ERROR_UNMAPPED = 3'd1;
  localparam logic [2:0] ERROR_RECUR = 3'd2;
  localparam logic [2:0] ERROR_FIRST_NOT_FREE = 3'd3;
  localparam logic [2:0] ERROR_PASS_NOT_ACCUM = 3'd4;

endpackage
