// Four-state check: no control output of kingman_acc is unknown once both resets have acted
module four_state_tb;
  import acc_pkg::*;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic mxu_row_valid = 0;
  logic mxu_row_ready;
  logic [ROW_BITS-1:0] mxu_row_addr = 0;
  logic mxu_row_first = 0;
  logic mxu_row_last = 0;
  logic [ROW_DATA_BITS-1:0] mxu_row_data = 0;
  logic fab_valid;
  logic fab_ready = 0;
  logic [LINE_BITS-1:0] fab_data;
  logic [LINE_ADDR_BITS-1:0] fab_addr;
  logic [TILE_BITS-1:0] fab_tile;
  logic fab_last;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready = 1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  kingman_acc dut (.*);

  always #0.625 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // Outputs that steer a handshake or a response
  wire [28:0] control = {mxu_row_ready, fab_valid, fab_last, ahb_hreadyout, ahb_hresp, scan_out};

  integer errors = 0;
  integer cycle;
  integer reset_cycles = 16;

  initial begin
    // +skip_reset leaves the resets high from time zero, which must fail
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1;
      fabric_rst_n = 1;
      reset_cycles = 0;
    end

    repeat (reset_cycles) @(posedge core_clk);
    core_rst_n = 1;
    fabric_rst_n = 1;

    // E3 of both clocks
    repeat (3) @(posedge fabric_clk);
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("FOUR-STATE FAIL at %0t: unknown control output %b", $time, control);
      end
    end

    if (errors == 0)
      $display("FOUR-STATE PASS: %0d cycles after reset, no control output unknown", cycle);
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end
endmodule
