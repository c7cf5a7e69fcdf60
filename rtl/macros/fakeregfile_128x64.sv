// Simulation model of the fakeregfile_128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        collision;

  // The macro gives no defined read data for a row written on the same edge.
  // We return the stored word inverted rather than 'x, because mutant runs
  // read this model through Yosys, which drops an 'x operand.
  assign collision = wen_in && waddr_in == raddr_in;

  // Read data holds between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] ^ {64{collision}};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
