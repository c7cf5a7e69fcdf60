// Block-wide part of a bank: incoming block exponent, exponent word and special codes,
// and the renormalization choice. Stage 1 selects the stored exponent word and forms the
// new block exponent and the coarse part of the alignment distance. Stage 2 ANDs the
// lanes' sign-run codes into the block's smallest count, and stage 3 turns that count
// into the left shift and the renormalization case.
module acc_bank_exponent
  import acc_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               scan_en,

  // Cycle 2
  input  logic                               unpack_valid,
  input  logic [LANES-1:0][7:0]              unpack_field,

  // Cycle 3
  input  logic                               align_valid,
  output logic [7:0]                         align_block_field,

  // Stage 1
  input  logic                               shift_valid,
  input  logic                               shift_first,
  input  logic                               shift_from_macro,
  input  logic                               shift_from_write,
  input  logic                               shift_from_hold,
  input  logic [EXP_WORD_BITS-1:0]           shift_read_word,
  input  logic [LANES-1:0][1:0]              shift_lane_special,
  output logic [EXP_BITS-1:0]                shift_incoming_exponent,
  output logic [EXP_BITS-1:0]                shift_stored_exponent,
  output logic [SHIFT_BITS-1:FINE_SHIFT_BITS] shift_coarse,
  output logic                               shift_saturate,

  // Stage 2
  input  logic                               add_valid,
  input  logic [LANES-1:0][ACC_WIDTH:1]      add_sign_run,
  input  logic [LANES-1:0]                   add_zero,

  // Stage 3
  input  logic                               norm_valid,
  output logic                               norm_left,
  output logic                               norm_right,
  output logic                               norm_saturate,
  output logic [SHIFT_BITS-1:0]              norm_count,

  // Write and hold registers
  input  logic                               write_valid,
  output logic [EXP_WORD_BITS-1:0]           write_word
);

  localparam int W = ACC_WIDTH;
  localparam int WORD_USED = EXP_BITS + 2 * LANES;

  // Cycle 2: largest exponent field of the normal lanes, zero if none. Each group of four
  // compares all its pairs at once, which saves two compare-and-select steps.
  function automatic logic [7:0] largest_of_four(logic [3:0][7:0] field);
    logic [3:0] wins;
    logic [7:0] largest;
    for (int i = 0; i < 4; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (field[i] > field[j]);
        end else if (j > i) begin
          wins[i] = wins[i] & (field[i] >= field[j]);
        end
      end
    end
    largest = '0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | ({8{wins[i]}} & field[i]);
    end
    return largest;
  endfunction

  logic [3:0][7:0] group_field;
  logic [7:0]      block_field;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_field[group] = largest_of_four(unpack_field[4*group +: 4]);
  end

  assign block_field = largest_of_four(group_field);

  logic align_clk;

  acc_clock_gate u_align_gate (
    .clk         (core_clk),
    .enable      (unpack_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_block_field <= block_field;
  end

  // Cycle 3: incoming block exponent
  logic [EXP_BITS-1:0] incoming_exponent;

  assign incoming_exponent = (align_block_field == 8'd0) ? EXP_BITS'(EXP_MIN)
                                                         : EXP_BITS'({2'b00, align_block_field} - 10'd127);

  logic                shift_clk;

  acc_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_incoming_exponent <= incoming_exponent;
  end

  // Stage 1: stored exponent word; a first pass reads as the all-zero block
  logic [WORD_USED-1:0]   hold_word;
  logic [WORD_USED-1:0]   stored_word;
  logic [EXP_BITS-1:0]    stored_exponent;
  logic                   stored_smaller;
  logic [2*LANES-1:0]     special;
  logic [EXP_BITS:0]      rise;
  logic [EXP_BITS-1:0]    fall;
  logic [EXP_BITS-1:0]    block_exponent;

  assign stored_word = ({WORD_USED{shift_from_macro}} & shift_read_word[WORD_USED-1:0])
                     | ({WORD_USED{shift_from_write}} & write_word[WORD_USED-1:0])
                     | ({WORD_USED{shift_from_hold}} & hold_word);
  assign stored_exponent = stored_word[EXP_BITS-1:0] | {shift_first, {(EXP_BITS - 1){1'b0}}};

  // The special codes are ordered so that OR combines them
  assign special = stored_word[WORD_USED-1:EXP_BITS] | shift_lane_special;

  // Both differences at once, so the sign only picks one
  assign rise = {shift_incoming_exponent[EXP_BITS-1], shift_incoming_exponent}
              - {stored_exponent[EXP_BITS-1], stored_exponent};
  assign fall = stored_exponent - shift_incoming_exponent;

  // The lanes compute the swap and the fine distance from the same two exponents
  assign shift_stored_exponent = stored_exponent;
  assign stored_smaller = ~rise[EXP_BITS];
  assign shift_coarse = stored_smaller ? rise[SHIFT_BITS-1:FINE_SHIFT_BITS] : fall[SHIFT_BITS-1:FINE_SHIFT_BITS];
  assign shift_saturate = stored_smaller ? (rise[EXP_BITS-1:SHIFT_BITS] != '0) : (fall[EXP_BITS-1:SHIFT_BITS] != '0);
  assign block_exponent = stored_smaller ? shift_incoming_exponent : stored_exponent;

  logic                add_clk;
  logic [EXP_BITS-1:0] add_exponent;
  logic [2*LANES-1:0]  add_special;

  acc_clock_gate u_add_gate (
    .clk         (core_clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_exponent <= block_exponent;
    add_special <= special;
  end

  // Stage 2: smallest sign run of the block
  logic [W:1] block_run;
  logic       block_zero;

  always_comb begin
    block_run = '1;
    block_zero = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      block_run = block_run & add_sign_run[lane];
      block_zero = block_zero & add_zero[lane];
    end
  end

  logic                norm_clk;
  logic [W:1]          norm_run;
  logic                norm_zero;
  logic [EXP_BITS-1:0] norm_exponent;
  logic [2*LANES-1:0]  norm_special;

  acc_clock_gate u_norm_gate (
    .clk         (core_clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_run <= block_run;
    norm_zero <= block_zero;
    norm_exponent <= add_exponent;
    norm_special <= add_special;
  end

  // Stage 3: left shift k = min(L - 1, E + 512) as a thermometer code, then binary
  logic [EXP_BITS-1:0] exponent_offset;
  logic [W:1]          count_run;
  logic                overflow;
  logic                at_top;

  assign exponent_offset = {~norm_exponent[EXP_BITS-1], norm_exponent[EXP_BITS-2:0]};

  always_comb begin
    count_run[W] = 1'b0;
    for (int j = 1; j < W; j++) begin
      count_run[j] = norm_run[j+1] & (exponent_offset >= EXP_BITS'(j));
    end
  end

  always_comb begin
    norm_count = '0;
    for (int j = 1; j < W; j++) begin
      norm_count = norm_count | (SHIFT_BITS'(j) & {SHIFT_BITS{count_run[j] & ~count_run[j+1]}});
    end
  end

  // A lane with no sign run has overflowed the W bits
  assign overflow = ~norm_run[1];
  assign at_top = (norm_exponent == EXP_BITS'(EXP_MAX));
  assign norm_left = ~overflow;
  assign norm_right = overflow & ~at_top;
  assign norm_saturate = overflow & at_top;

  // New exponent; saturation keeps E = 511
  logic [EXP_BITS-1:0] grown_exponent;
  logic [EXP_BITS-1:0] new_exponent;

  assign grown_exponent = norm_exponent + EXP_BITS'(norm_right);

  always_comb begin
    if (norm_zero) begin
      new_exponent = EXP_BITS'(EXP_MIN);
    end else if (norm_left) begin
      new_exponent = norm_exponent - EXP_BITS'(norm_count);
    end else begin
      new_exponent = grown_exponent;
    end
  end

  logic                 write_clk;
  logic                 hold_clk;
  logic [WORD_USED-1:0] write_used;

  acc_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (norm_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_used <= {norm_special, new_exponent};
  end

  assign write_word = {{(EXP_WORD_BITS - WORD_USED){1'b0}}, write_used};

  // Hold register keeps the write one cycle longer for distance 4
  acc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= write_used;
  end

endmodule
