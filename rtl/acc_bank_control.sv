// Row and valid pipeline of the bank, its macro read port and the choice of stored operand.
// An update reads its row from the macros in cycle 3 unless it is a first pass. A row
// that recurs after three cycles takes its stored block from the write register, and one
// that recurs after four cycles takes it from the hold register; in that second case the
// read is suppressed, because the macro commits the row on the same edge.
module acc_bank_control
  import acc_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                unpack_valid,
  input  logic [ROW_BITS-1:0] unpack_row,
  input  logic                unpack_first,
  input  logic                unpack_drain,
  input  logic [ROW_BITS-1:0] unpack_drain_row,

  output logic                read_enable,
  output logic [ROW_BITS-1:0] read_address,

  output logic                align_valid,
  output logic                shift_valid,
  output logic                shift_first,
  output logic                shift_from_macro,
  output logic                shift_from_write,
  output logic                shift_from_hold,
  output logic                shift_drain,
  output logic                add_valid,
  output logic                norm_valid,
  output logic                write_valid,
  output logic [ROW_BITS-1:0] write_row
);

  logic                align_drain;
  logic [ROW_BITS-1:0] align_row;
  logic                align_first;
  logic                align_hold_match;
  logic [ROW_BITS-1:0] shift_row;
  logic [ROW_BITS-1:0] add_row;
  logic [ROW_BITS-1:0] norm_row;

  logic                hold_match;
  logic                read_next;
  logic                write_match;
  logic                align_reads;

  logic                read_clk;
  logic                align_clk;
  logic                shift_clk;
  logic                add_clk;
  logic                norm_clk;
  logic                write_clk;

  // Distance-4 check: the row now in stage 3 is in the write register next cycle
  assign hold_match = unpack_valid & ~unpack_first & norm_valid & (norm_row == unpack_row);
  assign read_next = unpack_drain | (unpack_valid & ~unpack_first & ~hold_match);

  // Distance-3 check: the row now in stage 3 is in the write register during stage 1
  assign align_reads = align_valid & ~align_first;
  assign write_match = align_reads & norm_valid & (norm_row == align_row);

  // Valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_enable <= 1'b0;
      align_valid <= 1'b0;
      align_drain <= 1'b0;
      shift_valid <= 1'b0;
      shift_drain <= 1'b0;
      add_valid <= 1'b0;
      norm_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_enable <= read_next;
      align_valid <= unpack_valid;
      align_drain <= unpack_drain;
      shift_valid <= align_valid;
      shift_drain <= align_drain;
      add_valid <= shift_valid;
      norm_valid <= add_valid;
      write_valid <= norm_valid;
    end
  end

  // Read address
  acc_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_next),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= unpack_drain ? unpack_drain_row : unpack_row;
  end

  // Cycle 3 command
  acc_clock_gate u_align_gate (
    .clk         (core_clk),
    .enable      (unpack_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_row <= unpack_row;
    align_first <= unpack_first;
    align_hold_match <= hold_match;
  end

  // Stage 1 command and operand source
  acc_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_row <= align_row;
    shift_first <= align_first;
    shift_from_write <= write_match;
    shift_from_hold <= align_hold_match & ~write_match;
    shift_from_macro <= align_reads & ~align_hold_match & ~write_match;
  end

  // Row through the loop
  acc_clock_gate u_add_gate (
    .clk         (core_clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_row <= shift_row;
  end

  acc_clock_gate u_norm_gate (
    .clk         (core_clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_row <= add_row;
  end

  acc_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (norm_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= norm_row;
  end

  // The top gives a drain only the slot of a first pass or an idle cycle
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(unpack_drain && unpack_valid && !unpack_first));
    end
  end

endmodule
