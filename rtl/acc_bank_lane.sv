// One lane of a bank: the incoming FP32 column from unpack to alignment, the lane's
// share of the three-stage add loop, and its write and hold registers. Stage 1 swaps
// the operands so that only the one with the smaller block exponent is shifted, and
// applies the low bits of the distance. Stage 2 applies the rest, adds and reports
// the sign run as a thermometer code. Stage 3 renormalizes as acc_bank_exponent decides.
module acc_bank_lane
  import acc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,

  // Cycle 2
  input  logic                  unpack_valid,
  input  logic [31:0]           unpack_lane,
  output logic [7:0]            unpack_field,

  // Cycle 3
  input  logic                  align_valid,
  input  logic [7:0]            align_block_field,

  // Stage 1
  input  logic                  shift_valid,
  input  logic                  shift_from_macro,
  input  logic                  shift_from_write,
  input  logic                  shift_from_hold,
  input  logic [ACC_WIDTH-1:0]  shift_read_mantissa,
  input  logic [EXP_BITS-1:0]   shift_incoming_exponent,
  input  logic [EXP_BITS-1:0]   shift_stored_exponent,
  input  logic [SHIFT_BITS-1:FINE_SHIFT_BITS] shift_coarse,
  input  logic                  shift_saturate,
  output logic [1:0]            shift_special,

  // Stage 2
  input  logic                  add_valid,
  output logic [ACC_WIDTH:1]    add_sign_run,
  output logic                  add_zero,

  // Stage 3
  input  logic                  norm_valid,
  input  logic                  norm_left,
  input  logic                  norm_right,
  input  logic                  norm_saturate,
  input  logic [SHIFT_BITS-1:0] norm_count,

  // Write and hold registers
  input  logic                  write_valid,
  output logic [ACC_WIDTH-1:0]  write_mantissa
);

  localparam int W = ACC_WIDTH;
  localparam int COARSE_STEPS = 1 << (SHIFT_BITS - FINE_SHIFT_BITS);

  // Unpack
  logic        sign;
  logic [7:0]  field;
  logic [22:0] fraction;
  logic        normal;
  logic [23:0] significand;
  logic [24:0] signed_significand;
  logic [1:0]  special;

  assign {sign, field, fraction} = unpack_lane;
  assign normal = (field != 8'd0) && (field != 8'hff);
  assign significand = normal ? {1'b1, fraction} : 24'd0;
  assign signed_significand = sign ? -{1'b0, significand} : {1'b0, significand};
  assign unpack_field = normal ? field : 8'd0;

  always_comb begin
    if (field != 8'hff) begin
      special = SPECIAL_NONE;
    end else if (fraction != 23'd0) begin
      special = SPECIAL_NAN;
    end else if (sign) begin
      special = SPECIAL_NEG_INF;
    end else begin
      special = SPECIAL_POS_INF;
    end
  end

  logic        align_clk;
  logic [24:0] align_significand;
  logic [7:0]  align_field;
  logic [1:0]  align_special;

  acc_clock_gate u_align_gate (
    .clk         (core_clk),
    .enable      (unpack_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_significand <= signed_significand;
    align_field <= unpack_field;
    align_special <= special;
  end

  // Align to the incoming block exponent; a gap of 2^SHIFT_BITS or more leaves the sign
  logic [7:0]   field_gap;
  logic [W-1:0] incoming_shifted;
  logic [W-1:0] incoming;

  assign field_gap = align_block_field - align_field;
  assign incoming_shifted = $signed({align_significand, {(W - 25){1'b0}}}) >>> field_gap[SHIFT_BITS-1:0];
  assign incoming = (field_gap[7:SHIFT_BITS] != '0) ? {W{align_significand[24]}} : incoming_shifted;

  logic         shift_clk;
  logic [W-1:0] shift_incoming;

  acc_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_incoming <= incoming;
    shift_special <= align_special;
  end

  // Stage 1: each lane compares the block exponents itself, so that only the stored
  // exponent crosses the bank and the swap select stays local
  logic                       stored_smaller;
  logic [FINE_SHIFT_BITS-1:0] fine_distance;

  assign stored_smaller = $signed(shift_incoming_exponent) >= $signed(shift_stored_exponent);
  assign fine_distance = stored_smaller ? shift_incoming_exponent[FINE_SHIFT_BITS-1:0] - shift_stored_exponent[FINE_SHIFT_BITS-1:0]
                                        : shift_stored_exponent[FINE_SHIFT_BITS-1:0] - shift_incoming_exponent[FINE_SHIFT_BITS-1:0];

  // Stored operand, swap, fine part of the alignment
  logic [W-1:0] hold_mantissa;
  logic [W-1:0] stored;
  logic [W-1:0] smaller;
  logic [W-1:0] larger;
  logic [W-1:0] smaller_fine;

  assign stored = ({W{shift_from_macro}} & shift_read_mantissa)
                | ({W{shift_from_write}} & write_mantissa)
                | ({W{shift_from_hold}} & hold_mantissa);
  assign smaller = stored_smaller ? stored : shift_incoming;
  assign larger = stored_smaller ? shift_incoming : stored;
  assign smaller_fine = $signed(smaller) >>> fine_distance;

  // The coarse distance is registered one-hot, with saturation as one more choice,
  // so that stage 2 starts with a single AND-OR level
  logic [COARSE_STEPS-1:0] coarse_select;

  always_comb begin
    for (int step = 0; step < COARSE_STEPS; step++) begin
      coarse_select[step] = ~shift_saturate & (shift_coarse == (SHIFT_BITS - FINE_SHIFT_BITS)'(step));
    end
  end

  logic                    add_clk;
  logic [W-1:0]            add_smaller;
  logic [W-1:0]            add_larger;
  logic [COARSE_STEPS-1:0] add_coarse;
  logic                    add_saturate;

  acc_clock_gate u_add_gate (
    .clk         (core_clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // Each lane keeps its own copy of the coarse distance to keep the fanout local
  always_ff @(posedge add_clk) begin
    add_smaller <= smaller_fine;
    add_larger <= larger;
    add_coarse <= coarse_select;
    add_saturate <= shift_saturate;
  end

  // Stage 2: coarse part of the alignment
  logic [W-1:0] aligned;

  always_comb begin
    aligned = {W{add_saturate & add_smaller[W-1]}};
    for (int step = 0; step < COARSE_STEPS; step++) begin
      aligned = aligned | ({W{add_coarse[step]}} & W'($signed(add_smaller) >>> (step << FINE_SHIFT_BITS)));
    end
  end

  // Stage 2: sum and its sign run
  logic [W:0] sum;

  // The adder is written out as a Sklansky prefix tree, which maps to fewer cells than
  // the generic adder and keeps stage 2 within its budget
  always_comb begin
    logic [W:0] x;
    logic [W:0] y;
    logic [W:0] generate_bits;
    logic [W:0] propagate_bits;
    logic [W:0] carry;
    logic [W:0] chain;
    x = {aligned[W-1], aligned};
    y = {add_larger[W-1], add_larger};
    generate_bits = x & y;
    propagate_bits = x ^ y;
    carry = generate_bits;
    chain = propagate_bits;
    for (int level = 0; level < $clog2(W + 1); level++) begin
      for (int i = 0; i <= W; i++) begin
        if (((i >> level) & 1) == 1) begin
          carry[i] = carry[i] | (chain[i] & carry[((i >> level) << level) - 1]);
          chain[i] = chain[i] & chain[((i >> level) << level) - 1];
        end
      end
    end
    sum = propagate_bits ^ {carry[W-1:0], 1'b0};
  end

  // add_sign_run[j] is set when the j bits after the sign all equal it
  always_comb begin
    logic run;
    run = 1'b1;
    for (int j = 1; j <= W; j++) begin
      run = run & (sum[W-j] == sum[W]);
      add_sign_run[j] = run;
    end
  end

  assign add_zero = add_sign_run[W] & ~sum[W];

  logic       norm_clk;
  logic [W:0] norm_sum;

  acc_clock_gate u_norm_gate (
    .clk         (core_clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_sum <= sum;
  end

  // Stage 3: renormalize
  logic [W-1:0] shifted_left;
  logic [W-1:0] halved;
  logic [W-1:0] saturated;
  logic [W-1:0] result;

  assign shifted_left = norm_sum[W-1:0] << norm_count;
  assign halved = norm_sum[W:1];
  assign saturated = (norm_sum[W] != norm_sum[W-1]) ? {norm_sum[W], {(W - 1){~norm_sum[W]}}} : norm_sum[W-1:0];
  assign result = ({W{norm_left}} & shifted_left)
                | ({W{norm_right}} & halved)
                | ({W{norm_saturate}} & saturated);

  logic write_clk;
  logic hold_clk;

  acc_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (norm_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_mantissa <= result;
  end

  // Hold register keeps the write one cycle longer for distance 4
  acc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_mantissa <= write_mantissa;
  end

endmodule
