// Reference model of Kingman-ACC as seen from its ports
package acc_ref_pkg;
  import acc_pkg::*;

  localparam int W = ACC_WIDTH;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ERROR_INFO = 12'h010;
  localparam logic [11:0] REG_SPARE0 = 12'h014;
  localparam logic [11:0] REG_SPARE1 = 12'h018;
  localparam logic [11:0] REG_TILE = 12'h100;
  localparam int TILE_ROWS = 0;
  localparam int TILE_FORMAT = 4;
  localparam int TILE_LINE_BASE = 8;
  localparam int TILE_CONTROL = 12;
  localparam int TILE_STATE = 16;
  localparam int TILE_LINES = 20;
  localparam int TILE_ABSMAX = 24;
  localparam int TILE_RESERVED = 28;

  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'(ACC_WIDTH), 8'h01};

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_CANCELLING = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_CANCELLED = 4;

  localparam int ROW_IS_FREE = 0;
  localparam int ROW_IS_ACCUM = 1;
  localparam int ROW_IS_CLOSED = 2;
  localparam int ROW_IS_DRAINED = 3;

  localparam int KIND_UNMAPPED = 1;
  localparam int KIND_RECUR = 2;
  localparam int KIND_FIRST_NOT_FREE = 3;
  localparam int KIND_PASS_NOT_ACCUM = 4;

  // AHB responses as the bench reports them
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST = 2;
  localparam int RESP_TIMEOUT = 3;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  typedef struct packed {
    int response;
    logic [31:0] rdata;
    longint address_edge;
    longint start_cycle;
    longint end_edge;
    longint end_cycle;
  } ahb_result_t;

  function automatic logic [11:0] tile_reg(int tile, int offset);
    return REG_TILE + 12'(32 * tile + offset);
  endfunction

  // Verdict bookkeeping
  int unsigned fail_count = 0;
  int unsigned check_count = 0;
  string first_failure = "";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) first_failure = message;
    if (fail_count <= 30) $display("[%0.3f ns] CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void check(bit good, string message);
    check_count++;
    if (!good) fail(message);
  endfunction

  // Numerics
  typedef struct packed {
    logic [LANES-1:0][1:0] code;
    logic [LANES-1:0][W-1:0] mant;
    int exponent;
  } block_t;

  typedef block_t [BANKS-1:0] row_value_t;

  function automatic longint sign_extend(logic [W-1:0] value);
    longint result = longint'(value);
    if (value[W-1]) result = result - (longint'(1) << W);
    return result;
  endfunction

  function automatic longint shift_right(longint value, int amount);
    if (amount <= 0) return value;
    if (amount >= 63) return (value < 0) ? -1 : 0;
    return value >>> amount;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length = 0;
    while (value != 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic int leading_signs(longint value, int width);
    longint unsigned magnitude = (value < 0) ? longint'(~value) : value;
    return width - 1 - bit_length(magnitude);
  endfunction

  function automatic block_t block_update(block_t stored, bit first, logic [16*32-1:0] data);
    block_t result;
    int incoming_exp = EXP_MIN;
    int stored_exp;
    int exp_max;
    int smallest;
    int shift;
    bit all_zero = 1;
    int lane_exp [LANES];
    bit normal [LANES];
    logic [1:0] incoming_code [LANES];
    logic [1:0] stored_code;
    longint a [LANES];
    longint b [LANES];
    longint sum [LANES];

    // unpack and specials
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] f = data[32*i+:32];
      normal[i] = 0;
      lane_exp[i] = 0;
      incoming_code[i] = SPECIAL_NONE;
      if (f[30:23] == 8'hFF)
        incoming_code[i] = (f[22:0] != 0) ? SPECIAL_NAN : (f[31] ? SPECIAL_NEG_INF : SPECIAL_POS_INF);
      else if (f[30:23] != 0) begin
        normal[i] = 1;
        lane_exp[i] = int'(f[30:23]) - 127;
        if (lane_exp[i] > incoming_exp) incoming_exp = lane_exp[i];
      end
    end

    // align to the block's own exponent
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] f = data[32*i+:32];
      longint p = longint'({1'b1, f[22:0]}) << (W - 25);
      a[i] = 0;
      if (normal[i]) begin
        if (f[31]) p = -p;
        a[i] = shift_right(p, incoming_exp - lane_exp[i]);
      end
    end

    // stored operand
    stored_exp = first ? EXP_MIN : stored.exponent;
    for (int i = 0; i < LANES; i++) b[i] = first ? 0 : sign_extend(stored.mant[i]);

    // common exponent and sums
    exp_max = (incoming_exp > stored_exp) ? incoming_exp : stored_exp;
    smallest = W + 1;
    for (int i = 0; i < LANES; i++) begin
      sum[i] = shift_right(a[i], exp_max - incoming_exp) + shift_right(b[i], exp_max - stored_exp);
      if (sum[i] != 0) all_zero = 0;
      if (leading_signs(sum[i], W + 1) < smallest) smallest = leading_signs(sum[i], W + 1);
    end

    // renormalize
    if (all_zero) begin
      result.exponent = EXP_MIN;
      for (int i = 0; i < LANES; i++) result.mant[i] = '0;
    end else if (smallest == 0 && exp_max < EXP_MAX) begin
      result.exponent = exp_max + 1;
      for (int i = 0; i < LANES; i++) result.mant[i] = W'(sum[i] >>> 1);
    end else if (smallest == 0) begin
      longint top = (longint'(1) << (W - 1)) - 1;
      result.exponent = EXP_MAX;
      for (int i = 0; i < LANES; i++)
        result.mant[i] = W'((sum[i] > top) ? top : (sum[i] < -top - 1) ? -top - 1 : sum[i]);
    end else begin
      shift = smallest - 1;
      if (shift > exp_max - EXP_MIN) shift = exp_max - EXP_MIN;
      result.exponent = exp_max - shift;
      for (int i = 0; i < LANES; i++) result.mant[i] = W'(sum[i] << shift);
    end

    // special codes
    for (int i = 0; i < LANES; i++) begin
      stored_code = first ? SPECIAL_NONE : stored.code[i];
      if (incoming_code[i] == SPECIAL_NAN || stored_code == SPECIAL_NAN ||
          (incoming_code[i] == SPECIAL_POS_INF && stored_code == SPECIAL_NEG_INF) ||
          (incoming_code[i] == SPECIAL_NEG_INF && stored_code == SPECIAL_POS_INF))
        result.code[i] = SPECIAL_NAN;
      else if (incoming_code[i] != SPECIAL_NONE)
        result.code[i] = incoming_code[i];
      else
        result.code[i] = stored_code;
    end
    return result;
  endfunction

  function automatic row_value_t row_update(row_value_t stored, bit first, logic [ROW_DATA_BITS-1:0] data);
    row_value_t result;
    for (int k = 0; k < BANKS; k++) result[k] = block_update(stored[k], first, data[512*k+:512]);
    return result;
  endfunction

  // Round magnitude * 2^exponent to a float of the given shape; returns the code without sign
  // and with saturation at largest_code.
  function automatic int unsigned round_magnitude(longint unsigned magnitude, int exponent, int fraction_bits,
                                                  int bias, int exponent_bits, int unsigned largest_code);
    int msb = bit_length(magnitude) - 1;
    int value_exp = msb + exponent;
    int min_exp = 1 - bias;
    int quantum;
    int shift;
    longint unsigned n;
    longint unsigned rest;
    longint unsigned half;
    longint unsigned code;
    bit subnormal = (value_exp < min_exp);

    if (magnitude == 0) return 0;
    if (value_exp > bias + 2) return largest_code;
    quantum = subnormal ? (min_exp - fraction_bits) : (value_exp - fraction_bits);
    shift = quantum - exponent;
    if (shift <= 0) begin
      n = magnitude << (-shift);
    end else if (shift >= 64) begin
      n = 0;
    end else begin
      n = magnitude >> shift;
      rest = magnitude & ((longint'(1) << shift) - 1);
      half = longint'(1) << (shift - 1);
      if (rest > half || (rest == half && n[0])) n++;
    end
    if (subnormal) return int'(n);
    if (n == (longint'(1) << (fraction_bits + 1))) begin
      n = longint'(1) << fraction_bits;
      value_exp++;
    end
    if (value_exp + bias >= (1 << exponent_bits)) return largest_code;
    code = (longint'(value_exp + bias) << fraction_bits) | (n - (longint'(1) << fraction_bits));
    if (code > largest_code) return largest_code;
    return int'(code);
  endfunction

  function automatic logic [15:0] convert_lane(int format, int scale, logic [W-1:0] mant, int exponent,
                                               logic [1:0] code);
    longint m = sign_extend(mant);
    bit negative = (m < 0);
    longint unsigned magnitude = negative ? longint'(-m) : longint'(m);
    int value_exp = exponent - (W - 2) + scale;
    int unsigned result;
    int sign_bit = (format == FORMAT_BF16) ? 15 : 7;

    if (code == SPECIAL_NAN) return (format == FORMAT_BF16) ? 16'h7FC0 : 16'h007F;
    if (code != SPECIAL_NONE) begin
      if (format == FORMAT_E4M3) return 16'h007F;
      if (format == FORMAT_BF16) return (code == SPECIAL_NEG_INF) ? 16'hFF80 : 16'h7F80;
      return (code == SPECIAL_NEG_INF) ? 16'h00FC : 16'h007C;
    end
    if (magnitude == 0) return 16'h0000;
    case (format)
      FORMAT_BF16: result = round_magnitude(magnitude, value_exp, 7, 127, 8, 32'h7F7F);
      FORMAT_E4M3: result = round_magnitude(magnitude, value_exp, 3, 7, 4, 32'h7E);
      default:     result = round_magnitude(magnitude, value_exp, 2, 15, 5, 32'h7B);
    endcase
    if (negative) result = result | (1 << sign_bit);
    return 16'(result);
  endfunction

  function automatic int lines_per_row(int format);
    return (format == FORMAT_BF16) ? 2 : 1;
  endfunction

  function automatic logic [LINE_BITS-1:0] row_line(row_value_t value, int format, int scale, int index);
    logic [LINE_BITS-1:0] line = '0;
    if (format == FORMAT_BF16) begin
      for (int c = 0; c < 32; c++) begin
        int column = 32 * index + c;
        block_t blk = value[column / 16];
        line[16*c+:16] = convert_lane(format, scale, blk.mant[column % 16], blk.exponent, blk.code[column % 16]);
      end
    end else begin
      for (int c = 0; c < 64; c++) begin
        block_t blk = value[c / 16];
        logic [15:0] lane = convert_lane(format, scale, blk.mant[c % 16], blk.exponent, blk.code[c % 16]);
        line[8*c+:8] = lane[7:0];
      end
    end
    return line;
  endfunction

  // Tile absolute maximum, folded row by row: bits of the largest finite lane as FP32, plus flags
  function automatic logic [31:0] lane_magnitude_fp32(logic [W-1:0] mant, int exponent);
    longint m = sign_extend(mant);
    longint unsigned magnitude = (m < 0) ? longint'(-m) : longint'(m);
    int value_exp = exponent - (W - 2);
    if (magnitude == 0) return 0;
    if (bit_length(magnitude) - 1 + value_exp < -126) return 0;
    return round_magnitude(magnitude, value_exp, 23, 127, 8, 32'h7F7FFFFF);
  endfunction

  typedef struct packed {
    bit any_nan;
    bit any_inf;
    logic [31:0] largest;
  } absmax_t;

  function automatic absmax_t absmax_fold(absmax_t acc, row_value_t value);
    for (int k = 0; k < BANKS; k++)
      for (int i = 0; i < LANES; i++) begin
        logic [31:0] lane;
        if (value[k].code[i] == SPECIAL_NAN) acc.any_nan = 1;
        else if (value[k].code[i] != SPECIAL_NONE) acc.any_inf = 1;
        else begin
          lane = lane_magnitude_fp32(value[k].mant[i], value[k].exponent);
          if (lane > acc.largest) acc.largest = lane;
        end
      end
    return acc;
  endfunction

  function automatic logic [31:0] absmax_value(absmax_t acc);
    if (acc.any_nan) return 32'h7FC00000;
    if (acc.any_inf) return 32'h7F800000;
    return acc.largest;
  endfunction

  // FP32 stimulus functions
  function automatic logic [31:0] fp32(bit sign, int exponent, int fraction);
    return {sign, 8'(exponent + 127), 23'(fraction)};
  endfunction

  function automatic logic [31:0] random_fp32(int exp_low, int exp_high); /* verilator no_inline_task */
    int span = exp_high - exp_low + 1;
    int exponent = exp_low + int'($urandom_range(span - 1));
    return {1'($urandom), 8'(exponent + 127), 23'($urandom)};
  endfunction

  function automatic logic [ROW_DATA_BITS-1:0] random_row(int low = -8, int high = 8, int zero_percent = 4); /* verilator no_inline_task */
    logic [ROW_DATA_BITS-1:0] data;
    for (int c = 0; c < 64; c++)
      data[32*c+:32] = ($urandom_range(99) < zero_percent) ? 32'h0 : random_fp32(low, high);
    return data;
  endfunction

  // FP32 of m * 2^e for 0 < m < 2^24
  function automatic logic [31:0] fp32_of(bit sign, int m, int e); /* verilator no_inline_task */
    int msb = bit_length(longint'(m)) - 1;
    return {sign, 8'(e + msb + 127), 23'((longint'(m) - (longint'(1) << msb)) << (23 - msb))};
  endfunction

  function automatic int fraction_bits(int format); /* verilator no_inline_task */
    return (format == FORMAT_BF16) ? 7 : (format == FORMAT_E4M3) ? 3 : 2;
  endfunction

  function automatic int format_bias(int format); /* verilator no_inline_task */
    return (format == FORMAT_BF16) ? 127 : (format == FORMAT_E4M3) ? 7 : 15;
  endfunction

  // Rows made to reach the corners of conversion
  localparam int STYLE_TIES = 0;
  localparam int STYLE_SUBNORMAL_TIES = 1;
  localparam int STYLE_SATURATE = 2;
  localparam int STYLE_SPECIALS = 3;
  localparam int STYLE_EXTREMES = 4;
  localparam int STYLE_NEGATIVE_POWERS = 5;
  localparam int STYLE_WIDE = 6;

  function automatic logic [ROW_DATA_BITS-1:0] crafted_row(int style, int format, int scale, int variant); /* verilator no_inline_task */
    logic [ROW_DATA_BITS-1:0] data;
    int bits = fraction_bits(format);
    for (int c = 0; c < 64; c++) begin
      logic [31:0] lane;
      int lane_index = c % 16;
      bit sign = 1'($urandom);
      case (style)
        STYLE_TIES: begin
          int near = int'($urandom_range(2));
          int fraction = (int'($urandom_range((1 << bits) - 1)) << (23 - bits)) | (1 << (22 - bits));
          if (near == 1) fraction = fraction + 1;
          if (near == 2) fraction = fraction - 1;
          lane = fp32(sign, variant + (lane_index % 4) - scale, fraction);
        end
        STYLE_SUBNORMAL_TIES: begin
          int odd = 2 * int'($urandom_range(15)) + 1;
          int e = -format_bias(format) - bits - scale - (lane_index % 3);
          lane = fp32_of(sign, odd, e);
        end
        STYLE_SATURATE: begin
          int largest_exp = (format == FORMAT_BF16) ? 127 : (format == FORMAT_E4M3) ? 8 : 15;
          int pick = int'($urandom_range(5));
          int e = largest_exp - scale;
          case (pick)
            0: lane = fp32_of(sign, 7, e - 2);
            1: lane = fp32_of(sign, 29, e - 4);
            2: lane = fp32_of(sign, 59, e - 5);
            3: lane = fp32_of(sign, 15, e - 3);
            4: lane = fp32(sign, e + 1 + int'($urandom_range(6)), int'($urandom));
            default: lane = fp32(sign, e - 1, int'($urandom));
          endcase
          if (e + 7 > 127 || e - 6 < -126) lane = fp32(sign, 127, int'($urandom));
        end
        STYLE_SPECIALS:
          case ((lane_index + variant) % 8)
            0: lane = {sign, 8'hFF, 23'($urandom_range(1, 32'h7FFFFF))};
            1: lane = 32'h7F800000;
            2: lane = 32'hFF800000;
            3: lane = {sign, 8'h00, 23'($urandom_range(1, 32'h7FFFFF))};
            4: lane = {sign, 31'h0};
            default: lane = random_fp32(-4, 4);
          endcase
        STYLE_EXTREMES:
          case ((lane_index + variant) % 6)
            0: lane = {sign, 8'hFE, 23'($urandom)};
            1: lane = {sign, 8'h01, 23'($urandom)};
            2: lane = fp32(sign, 127, 0);
            3: lane = fp32(sign, -126, 0);
            4: lane = random_fp32(-126, 127);
            default: lane = fp32(sign, 0, 0);
          endcase
        STYLE_NEGATIVE_POWERS: begin
          int power = (variant % 3) - 1;
          int bank = c / 16;
          if (bank == 3) lane = fp32(1, power, 0);
          else if (lane_index == (variant + bank) % 16) lane = fp32(1, power, 0);
          else if (bank == 0) lane = fp32(0, power - 2, 0);
          else lane = fp32(sign, power - 1 - int'($urandom_range(4)), int'($urandom));
        end
        default: lane = random_fp32(-126, 127);
      endcase
      data[32*c+:32] = lane;
    end
    return data;
  endfunction

  function automatic logic [ROW_DATA_BITS-1:0] same_lanes(logic [31:0] value); /* verilator no_inline_task */
    return {64{value}};
  endfunction

endpackage
