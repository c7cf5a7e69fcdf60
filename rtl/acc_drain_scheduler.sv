// Drain scheduler
// Tiles drain one at a time in the order they were armed, each in row order, and
// every tile keeps the window of rows that still belong to it. The head tile's next
// row and tag are looked up two cycles ahead, and a drain is made ready once that
// row is finished, the readout has a credit and four cycles have passed since the
// last drain. A ready drain waits for a free slot, and cancel markers share the tag
// port once a cancelled tile has nothing in flight.
module acc_drain_scheduler
  import acc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Tiles
  input  logic [TILES-1:0] tile_armed,
  input  logic [TILES-1:0][ROW_BITS-1:0] tile_row_base,
  input  logic [TILES-1:0][1:0] tile_format,
  input  logic [TILES-1:0][TILE_SCALE_BITS-1:0] tile_scale,
  input  logic [TILES-1:0][LINE_ADDR_BITS-1:0] tile_line_base,
  input  logic perform,
  input  logic arm_valid,
  input  logic cancel_valid,
  input  logic [TILE_BITS-1:0] event_tile,
  input  logic [ROW_BITS-1:0] range_base,
  input  logic [ROW_BITS:0] range_end,
  output logic overlap,

  // Windows
  output logic [TILES-1:0][ROW_BITS:0] window_next,
  output logic [TILES-1:0][ROW_BITS:0] window_end,

  // Rows
  input  logic [ROWS-1:0] row_finished,
  input  logic [TILES-1:0] tile_in_flight,
  input  logic slot_free,

  // Drain and cancel completion
  input  logic crd_ready,
  output logic drain_live,
  output logic drain_issue,
  output logic [ROW_BITS-1:0] drain_row,
  output logic free_valid,
  output logic [TILE_BITS-1:0] free_tile,

  // Tags
  output logic tag_valid,
  output logic tag_cancel,
  output logic [TILE_BITS-1:0] tag_tile,
  output logic [1:0] tag_format,
  output logic [TILE_SCALE_BITS-1:0] tag_scale,
  output logic [LINE_ADDR_BITS-1:0] tag_addr,
  output logic tag_last
);

  // Arm order: older[i][j] when tile i was armed before tile j
  logic [TILES-1:0][TILES-1:0] older;

  logic [TILES-1:0] live;
  logic [TILES-1:0] drainable;
  logic [TILES-1:0] head;
  logic [TILES-1:0] head_chosen;

  // Head tile's fields
  logic [TILE_BITS-1:0] head_tile;
  logic [ROW_BITS-1:0] head_base;
  logic [ROW_BITS:0] head_next;
  logic [ROW_BITS:0] head_end;
  logic [1:0] head_format;
  logic [TILE_SCALE_BITS-1:0] head_scale;
  logic [LINE_ADDR_BITS-1:0] head_line_base;
  logic [ROW_BITS-1:0] head_drained;
  logic [ROW_BITS:0] head_offset;

  // Candidate drain
  logic candidate_valid;
  logic [TILE_BITS-1:0] candidate_tile;
  logic [ROW_BITS-1:0] candidate_row;
  logic candidate_last;
  logic [1:0] candidate_format;
  logic [TILE_SCALE_BITS-1:0] candidate_scale;
  logic [LINE_ADDR_BITS-1:0] candidate_addr;

  logic drain_ready;
  logic credit;
  logic [1:0] gap;
  logic start_ready;

  // Cancel markers
  logic [TILES-1:0] cancel_pending;
  logic [TILES-1:0] freed;
  logic [TILES-1:0] marker_eligible;
  logic marker_valid;
  logic [TILE_BITS-1:0] marker_tile;

  // Arm order
  for (genvar i = 0; i < TILES; i++) begin : gen_order_row
    for (genvar j = 0; j < TILES; j++) begin : gen_order_column
      if (i < j) begin : gen_kept
        logic armed_before;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            armed_before <= 1'b0;
          end else if (arm_valid && event_tile == TILE_BITS'(j)) begin
            armed_before <= 1'b1;
          end else if (arm_valid && event_tile == TILE_BITS'(i)) begin
            armed_before <= 1'b0;
          end
        end

        assign older[i][j] = armed_before;
      end else if (i > j) begin : gen_mirror
        assign older[i][j] = !gen_order_row[j].gen_order_column[i].gen_kept.armed_before;
      end else begin : gen_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // Windows
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_next[tile] <= '0;
        window_end[tile] <= '0;
      end else if (arm_valid && event_tile == TILE_BITS'(tile)) begin
        window_next[tile] <= {1'b0, range_base};
        window_end[tile] <= range_end;
      end else if (drain_issue && candidate_tile == TILE_BITS'(tile)) begin
        window_next[tile] <= window_next[tile] + 1'b1;
      end else if (freed[tile]) begin
        window_next[tile] <= window_end[tile];
      end
    end

    // Only a tile in ARMED or CANCELLING state has a live window
    assign live[tile] = window_next[tile] != window_end[tile];
    assign drainable[tile] = tile_armed[tile] && live[tile];
  end

  // An arm must not take a row that still belongs to a tile
  always_comb begin
    overlap = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (live[tile] && window_next[tile] < range_end && {1'b0, range_base} < window_end[tile]) begin
        overlap = 1'b1;
      end
    end
  end

  // Oldest drainable tile
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_head
    logic [TILES-1:0] earlier;

    for (genvar other = 0; other < TILES; other++) begin : gen_other
      assign earlier[other] = older[other][tile];
    end

    assign head[tile] = drainable[tile] && !(|(drainable & earlier));
  end

  always_comb begin
    head_tile = '0;
    head_base = '0;
    head_next = '0;
    head_end = '0;
    head_format = '0;
    head_scale = '0;
    head_line_base = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (head_chosen[tile]) begin
        head_tile = head_tile | TILE_BITS'(tile);
        head_base = head_base | tile_row_base[tile];
        head_next = head_next | window_next[tile];
        head_end = head_end | window_end[tile];
        head_format = head_format | tile_format[tile];
        head_scale = head_scale | tile_scale[tile];
        head_line_base = head_line_base | tile_line_base[tile];
      end
    end
  end

  // A BF16 row is two lines
  assign head_drained = head_next[ROW_BITS-1:0] - head_base;
  assign head_offset = head_format == FORMAT_BF16 ? {head_drained, 1'b0} : {1'b0, head_drained};

  // Head, then candidate: two cycles behind the tile state. A new arm never
  // displaces the head, and a cancelled head is caught by the armed check below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_chosen <= '0;
      candidate_valid <= 1'b0;
    end else begin
      head_chosen <= head;
      candidate_valid <= |head_chosen;
    end
  end

  always_ff @(posedge clk) begin
    candidate_tile <= head_tile;
    candidate_row <= head_next[ROW_BITS-1:0];
    candidate_last <= head_next + 1'b1 == head_end;
    candidate_format <= head_format;
    candidate_scale <= head_scale;
    candidate_addr <= head_line_base + LINE_ADDR_BITS'(head_offset);
  end

  // Credit and spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= crd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (drain_issue) begin
      gap <= 2'd2;
    end else if (gap != 2'd0) begin
      gap <= gap - 1'b1;
    end
  end

  // The candidate is stale for three cycles after a drain, and the gap covers them.
  assign start_ready = candidate_valid && tile_armed[candidate_tile] && row_finished[candidate_row] && credit && gap == 2'd0;

  // A ready drain stays scheduled until it finds a slot, and is dropped if its
  // tile is cancelled before then, so no drain read follows a cancel.
  assign drain_live = drain_ready && tile_armed[candidate_tile];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else if (drain_ready) begin
      drain_ready <= drain_live && !slot_free;
    end else begin
      drain_ready <= start_ready;
    end
  end

  assign drain_issue = drain_live && slot_free;
  assign drain_row = candidate_row;

  // Cancelled tiles waiting for their marker
  always_comb begin
    freed = '0;
    freed[free_tile] = free_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_pending <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (cancel_valid && event_tile == TILE_BITS'(tile)) begin
          cancel_pending[tile] <= 1'b1;
        end else if (freed[tile]) begin
          cancel_pending[tile] <= 1'b0;
        end
      end
    end
  end

  // No update of a cancelled tile is accepted after the cancel, so a marker
  // found eligible here stays eligible in the next cycle.
  assign marker_eligible = cancel_pending & ~tile_in_flight & ~freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= |marker_eligible;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (marker_eligible[tile]) begin
        marker_tile <= TILE_BITS'(tile);
      end
    end
  end

  // Drain tags take the port first, and register events hold the marker back
  assign free_valid = marker_valid && !drain_live && !perform;
  assign free_tile = marker_tile;

  // Tags
  assign tag_valid = drain_issue || free_valid;
  assign tag_cancel = !drain_live;
  assign tag_tile = drain_live ? candidate_tile : marker_tile;
  assign tag_format = candidate_format;
  assign tag_scale = candidate_scale;
  assign tag_addr = candidate_addr;
  assign tag_last = candidate_last;

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!drain_ready || gap == 2'd0);
      assert (!free_valid || cancel_pending[free_tile]);
      assert ((head & (head - 1'b1)) == '0);
    end
  end

endmodule
