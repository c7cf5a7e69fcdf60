// Reset synchronizer: asserted asynchronously, released after two edges
module acc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // These are the only flops with an asynchronous reset in the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives reset directly in scan mode
  assign rst_n_sync = scan_mode ? rst_n : second_stage;

endmodule
