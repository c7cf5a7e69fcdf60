// Fabric half of the register bridge
// An access is launched by loading the address, data and direction and raising
// the request, which stays high until the slave has seen the acknowledge. A new
// access is launched only when the request and the synchronized acknowledge are
// both low. After a fabric reset the core may still see a request from before
// it, so the payload flops have no reset and are loaded only once this side has
// seen the acknowledge low.
module acc_bridge_fabric (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Core reset after its synchronizer, asynchronous here
  input  logic core_rst_n,
  output logic core_ready,

  // Slave
  input  logic start,
  input  logic [11:2] start_addr,
  input  logic start_write,
  input  logic [31:0] start_wdata,
  output logic launch,
  input  logic finish,
  output logic acknowledged,

  // To and from the core side
  output logic request,
  output logic [11:2] request_addr,
  output logic request_write,
  output logic [31:0] request_wdata,
  input  logic acknowledge
);

  logic acknowledge_sync;
  logic acknowledge_seen_low;
  logic link_idle;
  logic launch_clk;

  acc_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Both edges of the core reset are taken through two flops. The slave's state
  // and the request flop must see one value of core_ready at an edge, or an
  // access cut by a core reset can leave the request high for good.
  acc_sync u_core_ready_sync (
    .clk(clk),
    .d(core_rst_n),
    .q(core_ready)
  );

  // Set once the acknowledge has been low since the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_seen_low <= 1'b0;
    end else if (!acknowledge_sync) begin
      acknowledge_seen_low <= 1'b1;
    end
  end

  // No reset term here: the payload gate and the request flop must see one
  // value of launch at an edge, or a fabric reset can send the previous payload
  // again. A payload loaded at the reset's first edge is never requested.
  assign link_idle = acknowledge_seen_low && !request && !acknowledge_sync;
  assign launch = start && link_idle && core_ready;
  assign acknowledged = acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Payload, loaded only with the launch
  acc_clock_gate u_launch_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    request_addr <= start_addr;
    request_write <= start_write;
    request_wdata <= start_wdata;
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(launch && finish));
    end
  end

endmodule
