// AHB-Lite slave
// Word accesses to the register map are passed to the core through the bridge,
// and the data phase is stretched until the answer returns. Other sizes,
// unaligned or unmapped addresses get the two-cycle ERROR response at once, and
// so does every access while the core is in reset, including one in flight.
module acc_ahb_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Bridge
  input  logic core_ready,
  output logic start,
  output logic [11:2] start_addr,
  output logic start_write,
  output logic [31:0] start_wdata,
  input  logic launch,
  output logic finish,
  input  logic acknowledged,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } slave_state_t;

  slave_state_t state;
  logic ready;
  logic error_response;
  logic address_phase;
  logic mapped;
  logic legal;
  logic accept;
  logic [11:2] address;
  logic write;
  logic address_clk;
  logic read_done;
  logic rdata_clk;

  // Address phase
  assign address_phase = state == IDLE && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign mapped = (ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] != 3'd7) || ahb_haddr[11:8] == 4'h1;
  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && mapped;
  assign accept = address_phase && legal && core_ready;

  acc_clock_gate u_address_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ahb_haddr[11:2];
    write <= ahb_hwrite;
  end

  // Data phase, with the write data valid while it is stretched
  assign start = state == START;
  assign start_addr = address;
  assign start_write = write;
  assign start_wdata = ahb_hwdata;
  assign finish = state == WAIT && (!core_ready || acknowledged);
  assign read_done = state == WAIT && core_ready && acknowledged && !response_error && !write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      error_response <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          error_response <= 1'b0;
          if (accept) begin
            state <= START;
            ready <= 1'b0;
          end else if (address_phase) begin
            state <= ERROR;
            ready <= 1'b0;
            error_response <= 1'b1;
          end
        end
        START: begin
          if (!core_ready) begin
            state <= ERROR;
            error_response <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready || (acknowledged && response_error)) begin
            state <= ERROR;
            error_response <= 1'b1;
          end else if (acknowledged) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase
    end
  end

  // Idle from the assertion of the fabric reset on, not from the next edge
  assign ahb_hreadyout = ready || !rst_n;
  assign ahb_hresp = error_response && rst_n;

  // Last read data, cleared by the reset through its gate
  acc_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(!rst_n || read_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= response_rdata;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (state != ERROR || (ahb_hresp && !ahb_hreadyout));
    end
  end

endmodule
