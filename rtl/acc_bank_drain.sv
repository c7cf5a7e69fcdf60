// Drain register of a bank, read by the readout over blk_
module acc_bank_drain
  import acc_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          shift_drain,
  input  logic [MANT_BITS-1:0]          shift_read_mantissas,
  input  logic [EXP_WORD_BITS-1:0]      shift_read_word,

  output logic                          blk_valid,
  output logic [BLOCK_BITS-1:0]         blk_data,
  input  logic                          blk_ready
);

  localparam int WORD_USED = EXP_BITS + 2 * LANES;

  // A block taken on the edge that brings the next one leaves the register full
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= shift_drain | (blk_valid & ~blk_ready);
    end
  end

  // Mantissas, one gate a macro
  logic [MANT_BITS-1:0] mantissas;

  for (genvar macro = 0; macro < MANT_MACROS; macro++) begin : g_macro
    logic        macro_clk;
    logic [63:0] data;

    acc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (shift_drain),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    always_ff @(posedge macro_clk) begin
      data <= shift_read_mantissas[64*macro +: 64];
    end

    assign mantissas[64*macro +: 64] = data;
  end

  // Exponent word; the bits above the special codes are always zero
  logic                 word_clk;
  logic [WORD_USED-1:0] word;

  acc_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (shift_drain),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= shift_read_word[WORD_USED-1:0];
  end

  assign blk_data = {{(EXP_WORD_BITS - WORD_USED){1'b0}}, word, mantissas};

  // Drains are four cycles apart, so a full register is always taken in time
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(shift_drain && blk_valid && !blk_ready));
    end
  end

endmodule
