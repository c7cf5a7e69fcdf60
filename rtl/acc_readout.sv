// Readout partition: converts drained rows and sends them to the fabric as lines
//
// Each drain tag starts a fixed schedule in which the four banks' blocks are taken in cycles 5 to 8 of the drain,
// one a cycle, into a gather register. Sixteen lane pipelines convert a block a cycle to BF16, E4M3 or E5M2, and
// the tile's absolute maximum is tracked beside them. Lines go through a 64-line buffer to fab_ in drain order. A
// credit counter drives crd_ready, and per-tile counts drive the done_ report.
module acc_readout
  import acc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic                       blk0_valid,
  input  logic [BLOCK_BITS-1:0]      blk0_data,
  output logic                       blk0_ready,
  input  logic                       blk1_valid,
  input  logic [BLOCK_BITS-1:0]      blk1_data,
  output logic                       blk1_ready,
  input  logic                       blk2_valid,
  input  logic [BLOCK_BITS-1:0]      blk2_data,
  output logic                       blk2_ready,
  input  logic                       blk3_valid,
  input  logic [BLOCK_BITS-1:0]      blk3_data,
  output logic                       blk3_ready,

  input  logic                       tag_valid,
  input  logic                       tag_cancel,
  input  logic [TILE_BITS-1:0]       tag_tile,
  input  logic [1:0]                 tag_format,
  input  logic [7:0]                 tag_scale,
  input  logic [LINE_ADDR_BITS-1:0]  tag_addr,
  input  logic                       tag_last,
  output logic                       crd_ready,

  output logic                       fab_valid,
  input  logic                       fab_ready,
  output logic [LINE_BITS-1:0]       fab_data,
  output logic [LINE_ADDR_BITS-1:0]  fab_addr,
  output logic [TILE_BITS-1:0]       fab_tile,
  output logic                       fab_last,

  output logic                       done_valid,
  output logic                       done_cancel,
  output logic [TILE_BITS-1:0]       done_tile,
  output logic [LINE_COUNT_BITS-1:0] done_lines,
  output logic [30:0]                done_absmax
);

  localparam int W = ACC_WIDTH;
  localparam int SPECIAL_BITS = 2 * LANES;
  localparam int BUFFER_LINES = 64;
  localparam int FREE_BITS = 7;

  assign scan_out = '0;

  // Tag register
  logic                      tag_valid_q;
  logic                      tag_clk;
  logic                      tag_cancel_q;
  logic [TILE_BITS-1:0]      tag_tile_q;
  logic [1:0]                tag_format_q;
  logic [7:0]                tag_scale_q;
  logic [LINE_ADDR_BITS-1:0] tag_addr_q;
  logic                      tag_last_q;

  acc_clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_cancel_q <= tag_cancel;
    tag_tile_q <= tag_tile;
    tag_format_q <= tag_format;
    tag_scale_q <= tag_scale;
    tag_addr_q <= tag_addr;
    tag_last_q <= tag_last;
  end

  logic drain;
  logic marker;
  logic drain_two;

  assign drain = tag_valid_q && !tag_cancel_q;
  assign marker = tag_valid_q && tag_cancel_q;
  assign drain_two = tag_format_q == FORMAT_BF16;

  // Row settings, held until bank 0 is taken
  logic                 row_clk;
  logic [1:0]           row_format_q;
  logic [7:0]           row_scale_q;
  logic [TILE_BITS-1:0] row_tile_q;

  acc_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_format_q <= tag_format_q;
    row_scale_q <= tag_scale_q;
    row_tile_q <= tag_tile_q;
  end

  // Bank schedule: the tag is registered in cycle 2 and bank k is taken in cycle 5 + k
  logic [1:0]       drain_delay_q;
  logic [BANKS-1:0] bank_ready_q;

  assign blk0_ready = bank_ready_q[0];
  assign blk1_ready = bank_ready_q[1];
  assign blk2_ready = bank_ready_q[2];
  assign blk3_ready = bank_ready_q[3];

  // Gather, one bank a cycle
  localparam int GATHER_BITS = MANT_BITS + EXP_BITS + SPECIAL_BITS;

  logic [GATHER_BITS-1:0] gather_d;
  logic                   gather_valid_q;
  logic                   gather_clk;
  logic                   gather_row_clk;
  logic [GATHER_BITS-1:0] gather_q;
  logic [1:0]             gather_index_q;
  logic [1:0]             gather_format_q;
  logic [7:0]             gather_scale_q;
  logic [TILE_BITS-1:0]   gather_tile_q;

  assign gather_d = ({GATHER_BITS{bank_ready_q[0]}} & blk0_data[GATHER_BITS-1:0])
                  | ({GATHER_BITS{bank_ready_q[1]}} & blk1_data[GATHER_BITS-1:0])
                  | ({GATHER_BITS{bank_ready_q[2]}} & blk2_data[GATHER_BITS-1:0])
                  | ({GATHER_BITS{bank_ready_q[3]}} & blk3_data[GATHER_BITS-1:0]);

  acc_clock_gate u_gather_gate (
    .clk         (core_clk),
    .enable      (|bank_ready_q),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_q <= gather_d;
    gather_index_q <= {bank_ready_q[2] | bank_ready_q[3], bank_ready_q[1] | bank_ready_q[3]};
  end

  acc_clock_gate u_gather_row_gate (
    .clk         (core_clk),
    .enable      (bank_ready_q[0]),
    .test_enable (scan_en),
    .gated_clk   (gather_row_clk)
  );

  always_ff @(posedge gather_row_clk) begin
    gather_format_q <= row_format_q;
    gather_scale_q <= row_scale_q;
    gather_tile_q <= row_tile_q;
  end

  logic [MANT_BITS-1:0]    gather_mantissas;
  logic [EXP_BITS-1:0]     gather_exponent;
  logic [SPECIAL_BITS-1:0] gather_specials;

  assign gather_mantissas = gather_q[MANT_BITS-1:0];
  assign gather_exponent = gather_q[MANT_BITS +: EXP_BITS];
  assign gather_specials = gather_q[MANT_BITS+EXP_BITS +: SPECIAL_BITS];

  // Block exponent of the first lane stage: E + S + 1 + bias, less the lane's leading zeros gives the biased
  // exponent of the result
  logic signed [10:0] bias;
  logic signed [10:0] exponent_base_d;
  logic               block_nan_d;
  logic               block_infinite_d;

  always_comb begin
    case (gather_format_q)
      FORMAT_BF16: bias = 11'sd127;
      FORMAT_E4M3: bias = 11'sd7;
      default:     bias = 11'sd15;
    endcase
  end

  assign exponent_base_d = 11'(signed'(gather_exponent)) + 11'(signed'(gather_scale_q)) + 11'sd1 + bias;

  always_comb begin
    block_nan_d = 1'b0;
    block_infinite_d = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      block_nan_d |= gather_specials[2*lane +: 2] == SPECIAL_NAN;
      block_infinite_d |= gather_specials[2*lane +: 2] == SPECIAL_POS_INF
                        || gather_specials[2*lane +: 2] == SPECIAL_NEG_INF;
    end
  end

  // Block values of the lane stages
  logic                  first_valid_q;
  logic                  first_clk;
  logic signed [10:0]    first_base_q;
  logic [1:0]            first_format_q;
  logic [1:0]            first_index_q;
  logic [TILE_BITS-1:0]  first_tile_q;
  logic [EXP_BITS-1:0]   first_exponent_q;
  logic                  first_nan_q;
  logic                  first_infinite_q;

  acc_clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (gather_valid_q),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_base_q <= exponent_base_d;
    first_format_q <= gather_format_q;
    first_index_q <= gather_index_q;
    first_tile_q <= gather_tile_q;
    first_exponent_q <= gather_exponent;
    first_nan_q <= block_nan_d;
    first_infinite_q <= block_infinite_d;
  end

  logic       second_valid_q;
  logic       second_clk;
  logic [1:0] second_format_q;
  logic [1:0] second_index_q;

  acc_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_format_q <= first_format_q;
    second_index_q <= first_index_q;
  end

  logic       third_valid_q;
  logic       third_clk;
  logic       third_bf16_q;
  logic [1:0] third_index_q;

  acc_clock_gate u_third_gate (
    .clk         (core_clk),
    .enable      (second_valid_q),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_bf16_q <= second_format_q == FORMAT_BF16;
    third_index_q <= second_index_q;
  end

  // Lanes
  logic [LANES*W-1:0]  magnitudes;
  logic [LANES*16-1:0] codes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acc_readout_lane u_lane (
      .core_clk       (core_clk),
      .scan_en        (scan_en),
      .load_magnitude (gather_valid_q),
      .mantissa       (gather_mantissas[W*lane +: W]),
      .special        (gather_specials[2*lane +: 2]),
      .load_normal    (first_valid_q),
      .exponent_base  (first_base_q),
      .normal_format  (first_format_q),
      .load_code      (second_valid_q),
      .magnitude      (magnitudes[W*lane +: W]),
      .code           (codes[16*lane +: 16])
    );
  end

  // Absolute maximum
  logic                 clear_valid;
  logic [TILE_BITS-1:0] clear_tile;
  logic [TILE_BITS-1:0] accept_tile;
  logic [30:0]          absmax_value;

  acc_readout_absmax u_absmax (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .block_valid      (first_valid_q),
    .block_magnitudes (magnitudes),
    .block_exponent   (first_exponent_q),
    .block_nan        (first_nan_q),
    .block_infinite   (first_infinite_q),
    .block_tile       (first_tile_q),
    .clear_valid      (clear_valid),
    .clear_tile       (clear_tile),
    .read_tile        (accept_tile),
    .read_value       (absmax_value)
  );

  // Lines and side information
  logic                      line_read;
  logic [LINE_ADDR_BITS-1:0] line_addr;
  logic [TILE_BITS-1:0]      line_tile;
  logic                      line_last;
  logic                      accept_valid;
  logic                      accept_last;

  acc_readout_segments u_segments (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .append_valid (drain),
    .append_addr  (tag_addr_q),
    .append_tile  (tag_tile_q),
    .append_last  (tag_last_q),
    .append_two   (drain_two),
    .line_read    (line_read),
    .line_addr    (line_addr),
    .line_tile    (line_tile),
    .line_last    (line_last)
  );

  acc_readout_buffer u_buffer (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .block_valid  (third_valid_q),
    .block_index  (third_index_q),
    .block_bf16   (third_bf16_q),
    .block_codes  (codes),
    .line_read    (line_read),
    .line_addr    (line_addr),
    .line_tile    (line_tile),
    .line_last    (line_last),
    .fab_valid    (fab_valid),
    .fab_ready    (fab_ready),
    .fab_data     (fab_data),
    .fab_addr     (fab_addr),
    .fab_tile     (fab_tile),
    .fab_last     (fab_last),
    .accept_valid (accept_valid),
    .accept_tile  (accept_tile),
    .accept_last  (accept_last)
  );

  // Tiles and reports
  acc_readout_tiles u_tiles (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .reserve_valid (drain),
    .reserve_tile  (tag_tile_q),
    .reserve_two   (drain_two),
    .marker_valid  (marker),
    .marker_tile   (tag_tile_q),
    .accept_valid  (accept_valid),
    .accept_tile   (accept_tile),
    .accept_last   (accept_last),
    .absmax_value  (absmax_value),
    .clear_valid   (clear_valid),
    .clear_tile    (clear_tile),
    .done_valid    (done_valid),
    .done_cancel   (done_cancel),
    .done_tile     (done_tile),
    .done_lines    (done_lines),
    .done_absmax   (done_absmax)
  );

  // Credits: a line counts from its tag until the fabric takes it, including while it waits in the macro
  // output or the fab_ registers, so no more than 64 lines are ever held
  logic [FREE_BITS-1:0] free_q;
  logic [FREE_BITS-1:0] free_d;

  assign free_d = free_q - (drain ? (drain_two ? 7'd2 : 7'd1) : 7'd0) + FREE_BITS'(accept_valid);

  // Control flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_valid_q <= 1'b0;
      drain_delay_q <= '0;
      bank_ready_q <= '0;
      gather_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      third_valid_q <= 1'b0;
      free_q <= FREE_BITS'(BUFFER_LINES);
      crd_ready <= 1'b0;
    end else begin
      tag_valid_q <= tag_valid;
      drain_delay_q <= {drain_delay_q[0], drain};
      bank_ready_q <= {bank_ready_q[BANKS-2:0], drain_delay_q[1]};
      gather_valid_q <= |bank_ready_q;
      first_valid_q <= gather_valid_q;
      second_valid_q <= first_valid_q;
      third_valid_q <= second_valid_q;
      free_q <= free_d;
      crd_ready <= free_d >= FREE_BITS'(2);
    end
  end

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(bank_ready_q[0] && !blk0_valid));
      assert (!(bank_ready_q[1] && !blk1_valid));
      assert (!(bank_ready_q[2] && !blk2_valid));
      assert (!(bank_ready_q[3] && !blk3_valid));
      assert (!(drain && (drain_delay_q != '0 || bank_ready_q[0])));
      assert (!(drain && (drain_two ? free_q < 7'd2 : free_q < 7'd1)));
    end
  end

endmodule
