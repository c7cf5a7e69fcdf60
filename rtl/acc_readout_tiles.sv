// Per-tile line counts, cancel markers and the done report
//
// Each tile counts the lines it has reserved and not yet seen accepted, and the lines accepted since its last
// report. A report goes out the cycle after the tile's last line is accepted, or once a cancel marker has
// arrived and the tile has no line left to accept. A finished tile takes the report slot first, and a waiting
// cancel goes out in the next free cycle.
module acc_readout_tiles
  import acc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       reserve_valid,
  input  logic [TILE_BITS-1:0]       reserve_tile,
  input  logic                       reserve_two,

  input  logic                       marker_valid,
  input  logic [TILE_BITS-1:0]       marker_tile,

  input  logic                       accept_valid,
  input  logic [TILE_BITS-1:0]       accept_tile,
  input  logic                       accept_last,

  input  logic [30:0]                absmax_value,
  output logic                       clear_valid,
  output logic [TILE_BITS-1:0]       clear_tile,

  output logic                       done_valid,
  output logic                       done_cancel,
  output logic [TILE_BITS-1:0]       done_tile,
  output logic [LINE_COUNT_BITS-1:0] done_lines,
  output logic [30:0]                done_absmax
);

  localparam int PENDING_BITS = 7;

  logic [PENDING_BITS-1:0]    pending_q [TILES];
  logic [LINE_COUNT_BITS-1:0] lines_q   [TILES];
  logic [TILES-1:0]           cancel_q;

  // Report choice
  logic                 finish;
  logic [TILES-1:0]     cancel_ready;
  logic                 cancel_report;
  logic [TILE_BITS-1:0] cancel_tile;

  assign finish = accept_valid && accept_last;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      cancel_ready[tile] = cancel_q[tile] && pending_q[tile] == '0;
    end
  end

  always_comb begin
    cancel_tile = '0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (cancel_ready[tile]) begin
        cancel_tile = TILE_BITS'(tile);
      end
    end
  end

  assign cancel_report = !finish && |cancel_ready;
  assign clear_valid = finish || cancel_report;
  assign clear_tile = finish ? accept_tile : cancel_tile;

  // Counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        pending_q[tile] <= '0;
        lines_q[tile] <= '0;
      end
      cancel_q <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        pending_q[tile] <= pending_q[tile]
                         + ((reserve_valid && reserve_tile == TILE_BITS'(tile)) ? (reserve_two ? 7'd2 : 7'd1) : 7'd0)
                         - ((accept_valid && accept_tile == TILE_BITS'(tile)) ? 7'd1 : 7'd0);
        if (clear_valid && clear_tile == TILE_BITS'(tile)) begin
          lines_q[tile] <= '0;
        end else if (accept_valid && accept_tile == TILE_BITS'(tile)) begin
          lines_q[tile] <= lines_q[tile] + 1'b1;
        end
        if (marker_valid && marker_tile == TILE_BITS'(tile)) begin
          cancel_q[tile] <= 1'b1;
        end else if (cancel_report && cancel_tile == TILE_BITS'(tile)) begin
          cancel_q[tile] <= 1'b0;
        end
      end
    end
  end

  // Report registers
  logic report_clk;

  acc_clock_gate u_report_gate (
    .clk         (core_clk),
    .enable      (clear_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= clear_valid;
    end
  end

  always_ff @(posedge report_clk) begin
    if (!core_rst_n) begin
      done_cancel <= 1'b0;
      done_tile <= '0;
      done_lines <= '0;
      done_absmax <= '0;
    end else begin
      done_cancel <= !finish;
      done_tile <= clear_tile;
      done_lines <= finish ? lines_q[accept_tile] + 1'b1 : '0;
      done_absmax <= finish ? absmax_value : '0;
    end
  end

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(accept_valid && pending_q[accept_tile] == '0));
      assert (!(reserve_valid && marker_valid));
    end
  end

endmodule
