// Line packer, output buffer and fab_ port
//
// An FP8 row makes one line of four blocks and a BF16 row two lines of two blocks. The blocks before the last one
// of a line wait in a line register, and the last goes straight into the macro write, so a line is written in the
// cycle its last block arrives. Lines are read back in order in cycles without a write. A line read waits in the
// macros' output, which holds until the next read, and moves from there into the fab_ registers.
module acc_readout_buffer
  import acc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic                      block_valid,
  input  logic [1:0]                block_index,
  input  logic                      block_bf16,
  input  logic [LANES*16-1:0]       block_codes,

  output logic                      line_read,
  input  logic [LINE_ADDR_BITS-1:0] line_addr,
  input  logic [TILE_BITS-1:0]      line_tile,
  input  logic                      line_last,

  output logic                      fab_valid,
  input  logic                      fab_ready,
  output logic [LINE_BITS-1:0]      fab_data,
  output logic [LINE_ADDR_BITS-1:0] fab_addr,
  output logic [TILE_BITS-1:0]      fab_tile,
  output logic                      fab_last,

  output logic                      accept_valid,
  output logic [TILE_BITS-1:0]      accept_tile,
  output logic                      accept_last
);

  localparam int HALF = LINE_BITS / 2;
  localparam int SLOT = LINE_BITS / 4;
  localparam int SLOTS = 3;
  localparam int POINTER_BITS = 7;

  // FP8 codes of a block in column order
  logic [SLOT-1:0] packed8;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      packed8[8*lane +: 8] = block_codes[16*lane +: 8];
    end
  end

  // Line register
  logic [SLOTS-1:0] slot_load;
  logic [SLOT-1:0]  slot_d [SLOTS];
  logic [SLOT-1:0]  held [SLOTS];

  assign slot_load[0] = block_valid && (block_bf16 ? !block_index[0] : block_index == 2'd0);
  assign slot_load[1] = block_valid && (block_bf16 ? !block_index[0] : block_index == 2'd1);
  assign slot_load[2] = block_valid && !block_bf16 && block_index == 2'd2;
  assign slot_d[0] = block_bf16 ? block_codes[SLOT-1:0] : packed8;
  assign slot_d[1] = block_bf16 ? block_codes[HALF-1:SLOT] : packed8;
  assign slot_d[2] = packed8;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic            slot_clk;
    logic [SLOT-1:0] slot_q;

    acc_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_d[slot];
    end

    assign held[slot] = slot_q;
  end

  // Macro access, a write takes the cycle
  logic                    write;
  logic [HALF-1:0]         write_low;
  logic [HALF-1:0]         write_high;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic                    prefetch_valid_q;
  logic                    fab_valid_q;
  logic [5:0]              address;
  logic [HALF-1:0]         read_low;
  logic [HALF-1:0]         read_high;

  assign write = block_valid && (block_bf16 ? block_index[0] : block_index == 2'd3);
  assign write_low = {held[1], held[0]};
  assign write_high = block_bf16 ? block_codes : {packed8, held[2]};
  assign line_read = !write && write_pointer_q != read_pointer_q && (!prefetch_valid_q || !fab_valid_q);
  assign address = write ? write_pointer_q[5:0] : read_pointer_q[5:0];

  acc_sram_1rw_64x256 u_low (
    .clk          (core_clk),
    .chip_enable  (write || line_read),
    .write_enable (write),
    .address      (address),
    .write_data   (write_low),
    .read_data    (read_low)
  );

  acc_sram_1rw_64x256 u_high (
    .clk          (core_clk),
    .chip_enable  (write || line_read),
    .write_enable (write),
    .address      (address),
    .write_data   (write_high),
    .read_data    (read_high)
  );

  // Line waiting in the macro output
  logic                      prefetch_clk;
  logic [LINE_ADDR_BITS-1:0] prefetch_addr_q;
  logic [TILE_BITS-1:0]      prefetch_tile_q;
  logic                      prefetch_last_q;
  logic                      load;

  acc_clock_gate u_prefetch_gate (
    .clk         (core_clk),
    .enable      (line_read),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_addr_q <= line_addr;
    prefetch_tile_q <= line_tile;
    prefetch_last_q <= line_last;
  end

  // fab_ready reaches only the fab_ gate enable and the valid flops, to keep its path short
  assign load = prefetch_valid_q && (!fab_valid_q || fab_ready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      prefetch_valid_q <= 1'b0;
      fab_valid_q <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(write);
      read_pointer_q <= read_pointer_q + POINTER_BITS'(line_read);
      prefetch_valid_q <= line_read || (prefetch_valid_q && !load);
      fab_valid_q <= load || (fab_valid_q && !fab_ready);
      accept_valid <= fab_valid_q && fab_ready;
    end
  end

  // fab_ registers, zero after reset
  logic fab_clk;

  acc_clock_gate u_fab_gate (
    .clk         (core_clk),
    .enable      (load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fab_clk)
  );

  always_ff @(posedge fab_clk) begin
    if (!core_rst_n) begin
      fab_data <= '0;
      fab_addr <= '0;
      fab_tile <= '0;
      fab_last <= 1'b0;
    end else begin
      fab_data <= {read_high, read_low};
      fab_addr <= prefetch_addr_q;
      fab_tile <= prefetch_tile_q;
      fab_last <= prefetch_last_q;
    end
  end

  // The reset takes fab_valid low at once, not at the next edge
  assign fab_valid = fab_valid_q && core_rst_n;

  // Copy of the offered line's tile for the accept bookkeeping
  logic accept_clk;

  acc_clock_gate u_accept_gate (
    .clk         (core_clk),
    .enable      (fab_valid_q),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_tile <= fab_tile;
    accept_last <= fab_last;
  end

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(write && write_pointer_q - read_pointer_q == POINTER_BITS'(64)));
    end
  end

endmodule
