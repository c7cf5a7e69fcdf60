// Core half of the register bridge
// A request from the fabric side is seen through a synchronizer. The access is
// loaded into core flops, performed two cycles later, and answered by raising the
// acknowledge, which falls again once the request is seen low. After a core reset
// no request is taken until the request has been seen low, because the fabric
// side may still hold one from before the reset.
module acc_bridge_core (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // From the fabric side, held while the request is high
  input  logic request,
  input  logic [11:2] request_addr,
  input  logic request_write,
  input  logic [31:0] request_wdata,

  // To the fabric side, held while the acknowledge is high
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,

  // Register block
  output logic access,
  output logic access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    PERFORM,
    ANSWER
  } bridge_state_t;

  bridge_state_t state;
  logic request_sync;
  logic request_seen_low;
  logic load;
  logic load_clk;
  logic answer_clk;

  acc_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // Set once the request has been low since the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign load = state == IDLE && request_seen_low && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= PERFORM;
        end
        PERFORM: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access, taken from the fabric flops while they are held
  acc_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    access_addr <= request_addr;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  assign access = state == PERFORM;

  // Answer
  acc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (acknowledge == (state == ANSWER));
    end
  end

endmodule
