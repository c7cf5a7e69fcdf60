// Input register of the bank at its west edge
module acc_bank_ingress
  import acc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  input  logic                              upd_valid,
  input  logic [ROW_BITS-1:0]               upd_row,
  input  logic                              upd_first,
  input  logic [LANES-1:0][31:0]            upd_data,
  input  logic                              drn_valid,
  input  logic [ROW_BITS-1:0]               drn_row,

  output logic                              unpack_valid,
  output logic [ROW_BITS-1:0]               unpack_row,
  output logic                              unpack_first,
  output logic [LANES-1:0][31:0]            unpack_data,
  output logic                              unpack_drain,
  output logic [ROW_BITS-1:0]               unpack_drain_row
);

  logic command_clk;
  logic drain_clk;

  // Valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unpack_valid <= 1'b0;
      unpack_drain <= 1'b0;
    end else begin
      unpack_valid <= upd_valid;
      unpack_drain <= drn_valid;
    end
  end

  // Update command
  acc_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    unpack_row <= upd_row;
    unpack_first <= upd_first;
  end

  // Lane data
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] data;

    acc_clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (upd_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= upd_data[lane];
    end

    assign unpack_data[lane] = data;
  end

  // Drain command
  acc_clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (drn_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    unpack_drain_row <= drn_row;
  end

endmodule
