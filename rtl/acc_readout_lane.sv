// One lane of the output conversion, three stages deep
//
// The first stage takes the magnitude of the two's complement mantissa and counts its leading zeros. The second
// normalizes it, keeps nine bits and a sticky bit, and works out the biased exponent of the chosen format and the
// extra right shift of a subnormal result. The third shifts subnormals, rounds to nearest even in the format's
// position and encodes zeros, saturation, infinities and NaN.
module acc_readout_lane
  import acc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,

  input  logic                 load_magnitude,
  input  logic [ACC_WIDTH-1:0] mantissa,
  input  logic [1:0]           special,

  input  logic                 load_normal,
  input  logic signed [10:0]   exponent_base,
  input  logic [1:0]           normal_format,

  input  logic                 load_code,

  output logic [ACC_WIDTH-1:0] magnitude,
  output logic [15:0]          code
);

  localparam int W = ACC_WIDTH;
  localparam int COUNT_BITS = $clog2(W);

  // Magnitude and leading zeros
  logic [W-1:0]          magnitude_d;
  logic [COUNT_BITS-1:0] zeros_d;

  assign magnitude_d = mantissa[W-1] ? W'(-mantissa) : mantissa;

  acc_readout_leading_zeros #(
    .WIDTH (W)
  ) u_zeros (
    .value (magnitude_d),
    .count (zeros_d)
  );

  logic                  magnitude_clk;
  logic [COUNT_BITS-1:0] zeros_q;
  logic                  sign_q;
  logic                  nonzero_q;
  logic [1:0]            special_q;

  acc_clock_gate u_magnitude_gate (
    .clk         (core_clk),
    .enable      (load_magnitude),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= magnitude_d;
    zeros_q <= zeros_d;
    sign_q <= mantissa[W-1];
    nonzero_q <= |mantissa;
    special_q <= special;
  end

  // Normalize
  logic [W-1:0]       normal;
  logic [9:0]         window_d;
  logic signed [10:0] biased;
  logic signed [10:0] deficit;
  logic               below;
  logic [3:0]         shift_d;
  logic [7:0]         largest_field;
  logic               above_d;

  assign normal = magnitude << zeros_q;
  assign window_d = {normal[W-1 -: 9], |normal[W-10:0]};
  assign biased = exponent_base - 11'(zeros_q);
  assign below = biased <= 0;
  assign deficit = 11'sd1 - biased;

  // Subnormal shifts of nine or more all round to zero
  always_comb begin
    shift_d = 4'd0;
    if (below) begin
      shift_d = (deficit > 11'sd9) ? 4'd9 : deficit[3:0];
    end
  end

  always_comb begin
    case (normal_format)
      FORMAT_BF16: largest_field = 8'd254;
      FORMAT_E4M3: largest_field = 8'd15;
      default:     largest_field = 8'd30;
    endcase
  end

  assign above_d = !below && (biased > signed'({3'b000, largest_field}));

  logic       normal_clk;
  logic       normal_bf16_q;
  logic       normal_e4m3_q;
  logic [9:0] window_q;
  logic [3:0] shift_q;
  logic [7:0] field_q;
  logic       above_q;
  logic       normal_sign_q;
  logic       normal_nonzero_q;
  logic [1:0] normal_special_q;

  acc_clock_gate u_normal_gate (
    .clk         (core_clk),
    .enable      (load_normal),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  // Each lane keeps its own copy of the format, to keep a wide fanout off the rounding path
  always_ff @(posedge normal_clk) begin
    normal_bf16_q <= normal_format == FORMAT_BF16;
    normal_e4m3_q <= normal_format == FORMAT_E4M3;
    window_q <= window_d;
    shift_q <= shift_d;
    field_q <= biased[7:0];
    above_q <= above_d;
    normal_sign_q <= sign_q;
    normal_nonzero_q <= nonzero_q;
    normal_special_q <= special_q;
  end

  // Subnormal shift, bits shifted out join the sticky bit
  logic [9:0] shifted;
  logic [9:0] lost_mask;
  logic [9:0] aligned;

  assign shifted = window_q >> shift_q;
  assign lost_mask = ~(10'h3FF << shift_q);
  assign aligned = {shifted[9:1], shifted[0] | |(window_q & lost_mask)};

  // Round to nearest even at the format's last fraction bit
  logic [7:0]  field;
  logic [14:0] operand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [14:0] rounded;
  logic        saturate;

  assign field = (shift_q != 4'd0) ? 8'd0 : field_q;

  always_comb begin
    if (normal_bf16_q) begin
      operand = {field, aligned[8:2]};
      guard = aligned[1];
      sticky = aligned[0];
    end else if (normal_e4m3_q) begin
      operand = {8'd0, field[3:0], aligned[8:6]};
      guard = aligned[5];
      sticky = |aligned[4:0];
    end else begin
      operand = {8'd0, field[4:0], aligned[8:7]};
      guard = aligned[6];
      sticky = |aligned[5:0];
    end
  end

  assign round_up = guard & (sticky | operand[0]);
  assign rounded = operand + 15'(round_up);

  always_comb begin
    if (normal_bf16_q) begin
      saturate = above_q | (&rounded[14:7]);
    end else if (normal_e4m3_q) begin
      saturate = above_q | rounded[7] | (&rounded[6:0]);
    end else begin
      saturate = above_q | (&rounded[6:2]);
    end
  end

  // Encode
  logic        not_a_number;
  logic        infinite;
  logic        infinite_sign;
  logic [15:0] code_d;

  assign not_a_number = (normal_special_q == SPECIAL_NAN) || (normal_e4m3_q && normal_special_q != SPECIAL_NONE);
  assign infinite = normal_special_q != SPECIAL_NONE;
  assign infinite_sign = normal_special_q == SPECIAL_NEG_INF;

  always_comb begin
    if (not_a_number) begin
      code_d = normal_bf16_q ? 16'h7FC0 : 16'h007F;
    end else if (infinite) begin
      code_d = normal_bf16_q ? {infinite_sign, 15'h7F80} : {8'd0, infinite_sign, 7'h7C};
    end else if (!normal_nonzero_q) begin
      code_d = 16'h0000;
    end else if (normal_bf16_q) begin
      code_d = {normal_sign_q, saturate ? 15'h7F7F : rounded};
    end else if (normal_e4m3_q) begin
      code_d = {8'd0, normal_sign_q, saturate ? 7'h7E : rounded[6:0]};
    end else begin
      code_d = {8'd0, normal_sign_q, saturate ? 7'h7B : rounded[6:0]};
    end
  end

  logic code_clk;

  acc_clock_gate u_code_gate (
    .clk         (core_clk),
    .enable      (load_code),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= code_d;
  end

endmodule
