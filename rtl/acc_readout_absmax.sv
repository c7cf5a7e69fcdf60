// Absolute maximum of each tile, as FP32, before the scale
//
// A compare tree over two stages finds the largest lane magnitude of a block. It is normalized and rounded to
// FP32 with the block exponent, or replaced by the NaN or infinity pattern when a lane of the block is special.
// Each tile keeps the largest bit pattern seen, which orders NaN above infinity above every finite value, and
// starts again after its report.
module acc_readout_absmax
  import acc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       block_valid,
  input  logic [LANES*ACC_WIDTH-1:0] block_magnitudes,
  input  logic [EXP_BITS-1:0]        block_exponent,
  input  logic                       block_nan,
  input  logic                       block_infinite,
  input  logic [TILE_BITS-1:0]       block_tile,

  input  logic                       clear_valid,
  input  logic [TILE_BITS-1:0]       clear_tile,

  input  logic [TILE_BITS-1:0]       read_tile,
  output logic [30:0]                read_value
);

  localparam int W = ACC_WIDTH;
  localparam int COUNT_BITS = $clog2(W);
  localparam int QUARTERS = 4;
  localparam int QUARTER_LANES = LANES / QUARTERS;

  function automatic logic [W-1:0] larger(input logic [W-1:0] a, input logic [W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Largest of each four lanes
  logic [QUARTERS-1:0][W-1:0] quarter_d;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_d[q] = larger(larger(block_magnitudes[W*(QUARTER_LANES*q)   +: W],
                                   block_magnitudes[W*(QUARTER_LANES*q+1) +: W]),
                            larger(block_magnitudes[W*(QUARTER_LANES*q+2) +: W],
                                   block_magnitudes[W*(QUARTER_LANES*q+3) +: W]));
    end
  end

  logic                 quarter_valid_q;
  logic                 quarter_clk;
  logic [QUARTERS-1:0][W-1:0] quarter_q;
  logic [EXP_BITS-1:0]  quarter_exponent_q;
  logic                 quarter_nan_q;
  logic                 quarter_infinite_q;
  logic [TILE_BITS-1:0] quarter_tile_q;

  acc_clock_gate u_quarter_gate (
    .clk         (core_clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_q <= quarter_d;
    quarter_exponent_q <= block_exponent;
    quarter_nan_q <= block_nan;
    quarter_infinite_q <= block_infinite;
    quarter_tile_q <= block_tile;
  end

  // Largest of the block
  logic                 largest_valid_q;
  logic                 largest_clk;
  logic [W-1:0]         largest_q;
  logic [EXP_BITS-1:0]  largest_exponent_q;
  logic                 largest_nan_q;
  logic                 largest_infinite_q;
  logic [TILE_BITS-1:0] largest_tile_q;

  acc_clock_gate u_largest_gate (
    .clk         (core_clk),
    .enable      (quarter_valid_q),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    largest_q <= larger(larger(quarter_q[0], quarter_q[1]), larger(quarter_q[2], quarter_q[3]));
    largest_exponent_q <= quarter_exponent_q;
    largest_nan_q <= quarter_nan_q;
    largest_infinite_q <= quarter_infinite_q;
    largest_tile_q <= quarter_tile_q;
  end

  // Normalize, FP32 biased exponent
  logic [COUNT_BITS-1:0] zeros;
  logic [W-1:0]          normal;
  logic signed [10:0]    biased_d;

  acc_readout_leading_zeros #(
    .WIDTH (W)
  ) u_zeros (
    .value (largest_q),
    .count (zeros)
  );

  assign normal = largest_q << zeros;
  assign biased_d = signed'(11'(signed'(largest_exponent_q))) + 11'sd128 - signed'(11'(zeros));

  logic                 normal_valid_q;
  logic                 normal_clk;
  logic [23:0]          significand_q;
  logic                 guard_q;
  logic                 sticky_q;
  logic signed [10:0]   biased_q;
  logic                 nonzero_q;
  logic                 normal_nan_q;
  logic                 normal_infinite_q;
  logic [TILE_BITS-1:0] normal_tile_q;

  acc_clock_gate u_normal_gate (
    .clk         (core_clk),
    .enable      (largest_valid_q),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    significand_q <= normal[W-1 -: 24];
    guard_q <= normal[W-25];
    sticky_q <= |normal[W-26:0];
    biased_q <= biased_d;
    nonzero_q <= |largest_q;
    normal_nan_q <= largest_nan_q;
    normal_infinite_q <= largest_infinite_q;
    normal_tile_q <= largest_tile_q;
  end

  // Round to FP32, saturate, flush below 2^-126
  logic        round_up;
  logic [30:0] sum;
  logic [30:0] finite;
  logic [30:0] candidate_d;

  assign round_up = guard_q & (sticky_q | significand_q[0]);
  assign sum = {biased_q[7:0], significand_q[22:0]} + 31'(round_up);

  // Rounding keeps 24 bits at every exponent. Just below 2^-126 only a carry out of an all-ones significand
  // survives the flush, since the flush applies to the rounded value.
  always_comb begin
    if (!nonzero_q) begin
      finite = 31'h0;
    end else if (biased_q > 11'sd254) begin
      finite = 31'h7F7FFFFF;
    end else if (biased_q >= 11'sd1) begin
      finite = (&sum[30:23]) ? 31'h7F7FFFFF : sum;
    end else if (biased_q == 11'sd0) begin
      finite = (&significand_q && guard_q) ? 31'h00800000 : 31'h0;
    end else begin
      finite = 31'h0;
    end
  end

  always_comb begin
    if (normal_nan_q) begin
      candidate_d = 31'h7FC00000;
    end else if (normal_infinite_q) begin
      candidate_d = 31'h7F800000;
    end else begin
      candidate_d = finite;
    end
  end

  logic                 candidate_valid_q;
  logic                 candidate_clk;
  logic [30:0]          candidate_q;
  logic [TILE_BITS-1:0] candidate_tile_q;

  acc_clock_gate u_candidate_gate (
    .clk         (core_clk),
    .enable      (normal_valid_q),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_q <= candidate_d;
    candidate_tile_q <= normal_tile_q;
  end

  // Stage valids
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quarter_valid_q <= 1'b0;
      largest_valid_q <= 1'b0;
      normal_valid_q <= 1'b0;
      candidate_valid_q <= 1'b0;
    end else begin
      quarter_valid_q <= block_valid;
      largest_valid_q <= quarter_valid_q;
      normal_valid_q <= largest_valid_q;
      candidate_valid_q <= normal_valid_q;
    end
  end

  // Per-tile maximum. A reported or reset tile is marked stale and takes its next candidate as it is, so the
  // registers need neither a reset nor a clear.
  logic [30:0]      maximum [TILES];
  logic [TILES-1:0] stale_q;
  logic             update;
  logic [TILES-1:0] raise;

  assign update = candidate_valid_q && (stale_q[candidate_tile_q] || candidate_q > maximum[candidate_tile_q]);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic        tile_clk;
    logic [30:0] maximum_q;

    assign raise[tile] = update && candidate_tile_q == TILE_BITS'(tile);

    acc_clock_gate u_tile_gate (
      .clk         (core_clk),
      .enable      (raise[tile]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      maximum_q <= candidate_q;
    end

    assign maximum[tile] = maximum_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale_q <= '1;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (clear_valid && clear_tile == TILE_BITS'(tile)) begin
          stale_q[tile] <= 1'b1;
        end else if (raise[tile]) begin
          stale_q[tile] <= 1'b0;
        end
      end
    end
  end

  // Only a finished tile is read, and its rows have all been through here
  assign read_value = maximum[read_tile];

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(clear_valid && candidate_valid_q && clear_tile == candidate_tile_q));
    end
  end

endmodule
