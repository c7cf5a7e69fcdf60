// Shared widths and codes
package acc_pkg;

  // Mantissa width; 28, 32 or 36
  localparam int ACC_WIDTH = 32;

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

endpackage
