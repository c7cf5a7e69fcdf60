// Row sequencer
// Each row taken from the matrix unit is checked in cycle 1 against its row state
// and tile, then sent to the four banks as an update or dropped with an error.
// Every row keeps whether it takes a first or a later pass now, so the check ahead
// of the long wires to the banks is one 128:1 select and a few gates. The rows
// still in a tile always form one window, because drains go in row order and a
// cancel frees the rest at once. Accepted updates are followed until they commit
// at the end of cycle 7.
module acc_sequencer
  import acc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ingress
  input  logic row_valid,
  input  logic [ROW_BITS-1:0] row_addr,
  input  logic row_first,
  input  logic row_last,
  input  logic ready,
  output logic ready_next,

  // Banks
  output logic upd_valid,
  output logic [ROW_BITS-1:0] upd_row,
  output logic upd_first,
  output logic upd_round,
  output logic drn_valid,
  output logic [ROW_BITS-1:0] drn_row,

  // Readout
  output logic tag_valid,
  output logic tag_cancel,
  output logic [TILE_BITS-1:0] tag_tile,
  output logic [1:0] tag_format,
  output logic [TILE_SCALE_BITS-1:0] tag_scale,
  output logic [LINE_ADDR_BITS-1:0] tag_addr,
  output logic tag_last,
  input  logic crd_ready,

  // Register block
  input  logic hold_next,
  input  logic [TILES-1:0] tile_armed,
  input  logic [TILES-1:0] tile_round,
  input  logic [TILES-1:0][ROW_BITS-1:0] tile_row_base,
  input  logic [TILES-1:0][1:0] tile_format,
  input  logic [TILES-1:0][TILE_SCALE_BITS-1:0] tile_scale,
  input  logic [TILES-1:0][LINE_ADDR_BITS-1:0] tile_line_base,
  input  logic perform,
  input  logic arm_select,
  input  logic arm_valid,
  input  logic cancel_valid,
  input  logic [TILE_BITS-1:0] event_tile,
  input  logic [ROW_BITS-1:0] range_base,
  input  logic [ROW_BITS:0] range_end,
  output logic overlap,
  output logic error_valid,
  output logic [2:0] error_kind,
  output logic [ROW_BITS-1:0] error_row,
  output logic busy
);

  localparam int STAGES = 6;

  // Row table
  logic [ROWS-1:0][1:0] row_state;
  logic [ROWS-1:0] row_takes_first;
  logic [ROWS-1:0] row_takes_later;
  logic [ROWS-1:0] row_round;
  logic [ROWS-1:0] row_finished;
  logic [ROWS-1:0] in_mask;
  logic round_clk;

  // Live rows of each tile, from window_next up to window_end
  logic [TILES-1:0][ROW_BITS:0] window_next;
  logic [TILES-1:0][ROW_BITS:0] window_end;

  // Cycle 1
  logic [TILES-1:0] tile_hit;
  logic hit_mapped;
  logic [TILE_BITS-1:0] hit_tile;
  logic hit_takes;
  logic recur;
  logic accept;
  logic slot_free;

  // Accepted updates in cycles 2 to 7
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][ROW_BITS-1:0] stage_row;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0][TILE_BITS-1:0] stage_tile;
  logic commit_valid;
  logic [ROW_BITS-1:0] commit_row;
  logic [TILES-1:0] tile_in_flight;

  // Drains and cancel completion
  logic drain_live;
  logic drain_issue;
  logic [ROW_BITS-1:0] drain_row;
  logic free_valid;
  logic [TILE_BITS-1:0] free_tile;
  logic [TILE_BITS-1:0] window_tile;
  logic [ROW_BITS:0] mask_low;
  logic [ROW_BITS:0] mask_high;

  // Tile of the row, for commit tracking and error kinds only. The bank path uses
  // the row bits below. A row lies in the window of at most one armed tile.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_hit[tile] = tile_armed[tile] && {1'b0, row_addr} >= window_next[tile] && {1'b0, row_addr} < window_end[tile];
    end
  end

  always_comb begin
    hit_tile = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_hit[tile]) begin
        hit_tile = hit_tile | TILE_BITS'(tile);
      end
    end
  end

  assign hit_mapped = |tile_hit;

  // Row lookup
  assign hit_takes = row_first ? row_takes_first[row_addr] : row_takes_later[row_addr];

  // The bank loop needs three cycles between updates of one row
  assign recur = (stage_valid[0] && stage_row[0] == row_addr) || (stage_valid[1] && stage_row[1] == row_addr);

  assign accept = row_valid && hit_takes && !recur;

  // Update command
  assign upd_valid = accept;
  assign upd_row = row_addr;
  assign upd_first = row_first;
  assign upd_round = row_round[row_addr];

  // Error capture, applied by the register block in cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= row_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    error_row <= row_addr;
    if (!hit_mapped) begin
      error_kind <= ERROR_UNMAPPED;
    end else if (recur) begin
      error_kind <= ERROR_RECUR;
    end else if (row_first) begin
      error_kind <= ERROR_FIRST_NOT_FREE;
    end else begin
      error_kind <= ERROR_PASS_NOT_ACCUM;
    end
  end

  // Commit tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[STAGES-2:0], row_addr};
    stage_last <= {stage_last[STAGES-2:0], row_last};
    stage_tile <= {stage_tile[STAGES-2:0], hit_tile};
  end

  assign commit_valid = stage_valid[STAGES-1] && stage_last[STAGES-1];
  assign commit_row = stage_row[STAGES-1];

  always_comb begin
    tile_in_flight = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid[stage]) begin
        tile_in_flight[stage_tile[stage]] = 1'b1;
      end
    end
  end

  // Drain slot: an idle cycle or a first pass, which reads nothing
  assign slot_free = !row_valid || row_first;

  // Drop ready for one cycle when a drain finds no slot
  assign ready_next = !hold_next && !(drain_live && !slot_free && ready);

  assign drn_valid = drain_issue;
  assign drn_row = drain_row;

  acc_drain_scheduler u_drain_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .tile_armed(tile_armed),
    .tile_row_base(tile_row_base),
    .tile_format(tile_format),
    .tile_scale(tile_scale),
    .tile_line_base(tile_line_base),
    .perform(perform),
    .arm_valid(arm_valid),
    .cancel_valid(cancel_valid),
    .event_tile(event_tile),
    .range_base(range_base),
    .range_end(range_end),
    .overlap(overlap),
    .window_next(window_next),
    .window_end(window_end),
    .row_finished(row_finished),
    .tile_in_flight(tile_in_flight),
    .slot_free(slot_free),
    .crd_ready(crd_ready),
    .drain_live(drain_live),
    .drain_issue(drain_issue),
    .drain_row(drain_row),
    .free_valid(free_valid),
    .free_tile(free_tile),
    .tag_valid(tag_valid),
    .tag_cancel(tag_cancel),
    .tag_tile(tag_tile),
    .tag_format(tag_format),
    .tag_scale(tag_scale),
    .tag_addr(tag_addr),
    .tag_last(tag_last)
  );

  // One row mask serves the arm range and the window of the tile being
  // cancelled or freed, because the three never meet in one cycle.
  assign window_tile = perform ? event_tile : free_tile;
  assign mask_low = perform && arm_select ? {1'b0, range_base} : window_next[window_tile];
  assign mask_high = perform && arm_select ? range_end : window_end[window_tile];

  for (genvar row = 0; row < ROWS; row++) begin : gen_mask
    if (row == ROWS - 1) begin : gen_last
      assign in_mask[row] = (ROW_BITS + 1)'(row) < mask_high;
    end else begin : gen_other
      assign in_mask[row] = (ROW_BITS + 1)'(row) >= mask_low && (ROW_BITS + 1)'(row) < mask_high;
    end
  end

  // Rounding bits change only on an arm
  acc_clock_gate u_round_gate (
    .clk(clk),
    .enable(perform),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic update_hit;
    logic commit_hit;
    logic drain_hit;
    logic arm_hit;

    assign update_hit = accept && row_addr == ROW_BITS'(row);
    assign commit_hit = commit_valid && commit_row == ROW_BITS'(row);
    assign drain_hit = drain_issue && drain_row == ROW_BITS'(row);
    assign arm_hit = arm_valid && in_mask[row];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_state[row] <= ROW_FREE;
      end else if (update_hit) begin
        row_state[row] <= row_last ? ROW_CLOSING : ROW_ACCUM;
      end else if (commit_hit) begin
        row_state[row] <= ROW_FINISHED;
      end else if (drain_hit || (free_valid && in_mask[row])) begin
        row_state[row] <= ROW_FREE;
      end
    end

    // A row of an armed tile takes a first pass while FREE and a later pass while ACCUM
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_takes_first[row] <= 1'b0;
        row_takes_later[row] <= 1'b0;
      end else if (cancel_valid && in_mask[row]) begin
        row_takes_first[row] <= 1'b0;
        row_takes_later[row] <= 1'b0;
      end else if (arm_hit) begin
        row_takes_first[row] <= 1'b1;
        row_takes_later[row] <= 1'b0;
      end else if (update_hit) begin
        row_takes_first[row] <= 1'b0;
        row_takes_later[row] <= !row_last;
      end
    end

    always_ff @(posedge round_clk) begin
      if (arm_hit) begin
        row_round[row] <= tile_round[event_tile];
      end
    end

    assign row_finished[row] = row_state[row] == ROW_FINISHED;
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |row_state;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(drn_valid && upd_valid && !upd_first));
      assert (!drain_issue || row_finished[drain_row]);
      assert (!commit_valid || row_state[commit_row] == ROW_CLOSING);
      assert ((tile_hit & (tile_hit - 1'b1)) == '0);
      assert (!row_valid || !hit_takes || hit_mapped);
      assert (!row_valid || !hit_takes || row_state[row_addr] == (row_first ? ROW_FREE : ROW_ACCUM));
      assert (!free_valid || !tile_in_flight[free_tile]);
    end
  end

endmodule
