// Register block
// Holds the register map in the core_clk domain: the global words, the eight tile
// descriptors with their states and results, and the error capture. The bridge
// performs one access at a time, and a write takes effect at the end of the cycle
// in which it is performed. The addressed tile's row range is registered one
// cycle ahead, so an arm is checked against the row table in the perform cycle.
module acc_registers
  import acc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Bridge
  input  logic access,
  input  logic access_write,
  input  logic [11:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic access_error,

  // Sequencer
  output logic hold_next,
  output logic [TILES-1:0] tile_armed,
  output logic [TILES-1:0] tile_round,
  output logic [TILES-1:0][ROW_BITS-1:0] tile_row_base,
  output logic [TILES-1:0][1:0] tile_format,
  output logic [TILES-1:0][TILE_SCALE_BITS-1:0] tile_scale,
  output logic [TILES-1:0][LINE_ADDR_BITS-1:0] tile_line_base,
  output logic arm_select,
  output logic arm_valid,
  output logic cancel_valid,
  output logic [TILE_BITS-1:0] event_tile,
  output logic [ROW_BITS-1:0] range_base,
  output logic [ROW_BITS:0] range_end,
  input  logic overlap,
  input  logic error_valid,
  input  logic [2:0] error_kind,
  input  logic [ROW_BITS-1:0] error_row,
  input  logic busy,

  // Readout
  input  logic done_valid,
  input  logic done_cancel,
  input  logic [TILE_BITS-1:0] done_tile,
  input  logic [LINE_COUNT_BITS-1:0] done_lines,
  input  logic [30:0] done_absmax,

  // Banks
  output logic [31:0] sr_seed,
  output logic sr_seed_load
);

  localparam logic [7:0] REVISION = 8'h01;

  // Global words
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONTROL = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_ERROR = 3'd3;
  localparam logic [2:0] WORD_ERROR_INFO = 3'd4;
  localparam logic [2:0] WORD_SPARE0 = 3'd5;
  localparam logic [2:0] WORD_SPARE1 = 3'd6;

  // Tile words
  localparam logic [2:0] WORD_ROWS = 3'd0;
  localparam logic [2:0] WORD_FORMAT = 3'd1;
  localparam logic [2:0] WORD_LINE_BASE = 3'd2;
  localparam logic [2:0] WORD_TILE_CONTROL = 3'd3;
  localparam logic [2:0] WORD_STATE = 3'd4;
  localparam logic [2:0] WORD_LINES = 3'd5;
  localparam logic [2:0] WORD_ABSMAX = 3'd6;

  // Decode
  logic global_space;
  logic tile_space;
  logic [2:0] word;
  logic [TILE_BITS-1:0] tile;
  logic write;
  logic global_write;
  logic tile_write;

  // Global registers
  logic hold;
  logic [3:0] error_bits;
  logic info_valid;
  logic [2:0] info_kind;
  logic [ROW_BITS-1:0] info_row;
  logic [31:0] spare0;
  logic [31:0] spare1;
  logic spare0_clk;
  logic spare1_clk;

  // Tile registers
  logic [TILES-1:0][TILE_COUNT_BITS-1:0] tile_row_count;
  logic [TILES-1:0][2:0] tile_state;
  logic [TILES-1:0][LINE_COUNT_BITS-1:0] tile_lines;
  logic [TILES-1:0][30:0] tile_absmax;
  logic [TILES-1:0] tile_active;
  logic [TILES-1:0] tile_done;
  logic addressed_active;

  // Row range of the addressed tile
  logic [ROW_BITS-1:0] addressed_base;
  logic [TILE_COUNT_BITS-1:0] addressed_count;
  logic [ROW_BITS+1:0] addressed_end;
  logic range_legal;

  // Tile control
  logic control_write;
  logic arm_request;
  logic cancel_request;
  logic arm_allowed;
  logic descriptor_write;
  logic descriptor_store;

  // Errors
  logic error_write;
  logic [3:0] error_kept;
  logic [3:0] error_new;
  logic info_clear;
  logic info_capture;

  assign global_space = access_addr[11:5] == '0;
  assign tile_space = access_addr[11:8] == 4'h1;
  assign word = access_addr[4:2];
  assign tile = access_addr[7:5];
  assign write = access && access_write;
  assign global_write = write && global_space;
  assign tile_write = write && tile_space;

  // Range of the addressed tile, ready one cycle before the perform cycle
  assign addressed_base = tile_row_base[tile];
  assign addressed_count = tile_row_count[tile];
  assign addressed_end = (ROW_BITS + 2)'(addressed_base) + (ROW_BITS + 2)'(addressed_count);

  always_ff @(posedge clk) begin
    range_base <= addressed_base;
    range_end <= addressed_end[ROW_BITS:0];
    range_legal <= addressed_count >= TILE_COUNT_BITS'(3) && addressed_end <= (ROW_BITS + 2)'(ROWS) && tile_format[tile] != 2'd3;
  end

  // Tile control
  assign addressed_active = tile_active[tile];
  assign control_write = tile_write && word == WORD_TILE_CONTROL;
  assign arm_request = control_write && access_wdata[0] && !access_wdata[1];
  assign cancel_request = control_write && !access_wdata[0] && access_wdata[1];
  assign arm_allowed = !addressed_active && range_legal && !overlap;
  assign arm_valid = arm_request && arm_allowed;
  assign cancel_valid = cancel_request && tile_state[tile] == TILE_ARMED;
  assign event_tile = tile;
  assign arm_select = access_wdata[0];

  // Descriptors are frozen while the tile is active
  assign descriptor_write = tile_write && word <= WORD_LINE_BASE;
  assign descriptor_store = descriptor_write && !addressed_active;

  assign access_error = (descriptor_write && addressed_active)
                      || (control_write && access_wdata[0] && access_wdata[1])
                      || (arm_request && !arm_allowed);

  // Tiles
  for (genvar index = 0; index < TILES; index++) begin : gen_tile
    logic selected;
    logic done_hit;
    logic done_store;
    logic arm_hit;
    logic rows_clk;
    logic format_clk;
    logic line_base_clk;
    logic result_clk;
    logic [ROW_BITS-1:0] row_base;
    logic [TILE_COUNT_BITS-1:0] row_count;
    logic [1:0] format;
    logic [TILE_SCALE_BITS-1:0] scale;
    logic round;
    logic [LINE_ADDR_BITS-1:0] line_base;
    logic [LINE_COUNT_BITS-1:0] lines;
    logic [30:0] absmax;

    assign selected = tile == TILE_BITS'(index);
    assign arm_hit = arm_valid && selected;

    // A cancel in the same cycle as the tile's last line wins, and its marker closes the tile
    assign done_hit = done_valid && done_tile == TILE_BITS'(index);
    assign done_store = done_hit && !done_cancel && tile_state[index] == TILE_ARMED && !(cancel_valid && selected);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_state[index] <= TILE_IDLE;
      end else if (arm_hit) begin
        tile_state[index] <= TILE_ARMED;
      end else if (cancel_valid && selected) begin
        tile_state[index] <= TILE_CANCELLING;
      end else if (done_store) begin
        tile_state[index] <= TILE_DONE;
      end else if (done_hit && done_cancel && tile_state[index] == TILE_CANCELLING) begin
        tile_state[index] <= TILE_CANCELLED;
      end
    end

    assign tile_armed[index] = tile_state[index] == TILE_ARMED;
    assign tile_active[index] = tile_state[index] == TILE_ARMED || tile_state[index] == TILE_CANCELLING;
    assign tile_done[index] = tile_state[index] == TILE_DONE;

    // Descriptor fields, with the reset in each gate's enable
    acc_clock_gate u_rows_gate (
      .clk(clk),
      .enable(!rst_n || (descriptor_store && selected && word == WORD_ROWS)),
      .test_enable(scan_en),
      .gated_clk(rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      if (!rst_n) begin
        row_base <= '0;
        row_count <= '0;
      end else begin
        row_base <= access_wdata[6:0];
        row_count <= access_wdata[15:8];
      end
    end

    assign tile_row_base[index] = row_base;
    assign tile_row_count[index] = row_count;

    acc_clock_gate u_format_gate (
      .clk(clk),
      .enable(!rst_n || (descriptor_store && selected && word == WORD_FORMAT)),
      .test_enable(scan_en),
      .gated_clk(format_clk)
    );

    always_ff @(posedge format_clk) begin
      if (!rst_n) begin
        format <= '0;
        scale <= '0;
        round <= 1'b0;
      end else begin
        format <= access_wdata[1:0];
        scale <= access_wdata[15:8];
        round <= access_wdata[16];
      end
    end

    assign tile_format[index] = format;
    assign tile_scale[index] = scale;
    assign tile_round[index] = round;

    acc_clock_gate u_line_base_gate (
      .clk(clk),
      .enable(!rst_n || (descriptor_store && selected && word == WORD_LINE_BASE)),
      .test_enable(scan_en),
      .gated_clk(line_base_clk)
    );

    always_ff @(posedge line_base_clk) begin
      if (!rst_n) begin
        line_base <= '0;
      end else begin
        line_base <= access_wdata[LINE_ADDR_BITS-1:0];
      end
    end

    assign tile_line_base[index] = line_base;

    // Results, cleared by an arm
    acc_clock_gate u_result_gate (
      .clk(clk),
      .enable(!rst_n || arm_hit || done_store),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n || arm_hit) begin
        lines <= '0;
        absmax <= '0;
      end else begin
        lines <= done_lines;
        absmax <= done_absmax;
      end
    end

    assign tile_lines[index] = lines;
    assign tile_absmax[index] = absmax;

  end

  // Control
  assign hold_next = global_write && word == WORD_CONTROL ? access_wdata[0] : hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Error bits and the first error's row and kind
  assign error_write = global_write && word == WORD_ERROR;
  assign error_kept = error_write ? error_bits & ~access_wdata[3:0] : error_bits;
  assign error_new = error_valid ? 4'(1) << (error_kind - 3'd1) : 4'd0;
  assign info_clear = error_write && error_kept == 4'd0;
  assign info_capture = error_valid && (!info_valid || info_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
      info_valid <= 1'b0;
      info_kind <= '0;
      info_row <= '0;
    end else begin
      error_bits <= error_kept | error_new;
      info_valid <= info_capture || (info_valid && !info_clear);
      if (info_capture) begin
        info_kind <= error_kind;
        info_row <= error_row;
      end
    end
  end

  // Spare words
  acc_clock_gate u_spare0_gate (
    .clk(clk),
    .enable(!rst_n || (global_write && word == WORD_SPARE0)),
    .test_enable(scan_en),
    .gated_clk(spare0_clk)
  );

  always_ff @(posedge spare0_clk) begin
    if (!rst_n) begin
      spare0 <= '0;
    end else begin
      spare0 <= access_wdata;
    end
  end

  acc_clock_gate u_spare1_gate (
    .clk(clk),
    .enable(!rst_n || (global_write && word == WORD_SPARE1)),
    .test_enable(scan_en),
    .gated_clk(spare1_clk)
  );

  always_ff @(posedge spare1_clk) begin
    if (!rst_n) begin
      spare1 <= '0;
    end else begin
      spare1 <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_seed_load <= 1'b0;
    end else begin
      sr_seed_load <= global_write && word == WORD_SPARE1 && access_wdata[0];
    end
  end

  assign sr_seed = spare0;

  // Read data
  always_comb begin
    access_rdata = '0;
    if (global_space) begin
      case (word)
        WORD_ID: access_rdata = {16'h4B41, 8'(ACC_WIDTH), REVISION};
        WORD_CONTROL: access_rdata = {31'd0, hold};
        WORD_STATUS: access_rdata = {15'd0, busy, tile_done, tile_active};
        WORD_ERROR: access_rdata = {28'd0, error_bits};
        WORD_ERROR_INFO: access_rdata = {info_valid, 20'd0, info_kind, 1'b0, info_row};
        WORD_SPARE0: access_rdata = spare0;
        WORD_SPARE1: access_rdata = spare1;
        default: access_rdata = '0;
      endcase
    end else if (tile_space) begin
      case (word)
        WORD_ROWS: access_rdata = {16'd0, tile_row_count[tile], 1'b0, tile_row_base[tile]};
        WORD_FORMAT: access_rdata = {15'd0, tile_round[tile], tile_scale[tile], 6'd0, tile_format[tile]};
        WORD_LINE_BASE: access_rdata = {6'd0, tile_line_base[tile]};
        WORD_STATE: access_rdata = {29'd0, tile_state[tile]};
        WORD_LINES: access_rdata = {23'd0, tile_lines[tile]};
        WORD_ABSMAX: access_rdata = {1'b0, tile_absmax[tile]};
        default: access_rdata = '0;
      endcase
    end
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < TILES; index++) begin
        assert (tile_state[index] <= TILE_CANCELLED);
      end
      assert (!error_valid || (error_kind >= ERROR_UNMAPPED && error_kind <= ERROR_PASS_NOT_ACCUM));
    end
  end

endmodule
