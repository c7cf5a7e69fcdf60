// AHB slave and register bridge with both reset synchronizers, as the top wires them
module bridge_reset_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_en,
  input  logic scan_mode,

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

  // Register block side
  output logic access,
  output logic access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  logic core_reset_n;
  logic fabric_reset_n;

  // Bridge
  logic request;
  logic [11:2] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic core_ready;
  logic start;
  logic [11:2] start_addr;
  logic start_write;
  logic [31:0] start_wdata;
  logic launch;
  logic finish;
  logic acknowledged;

  acc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_reset_n)
  );

  acc_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(fabric_reset_n)
  );

  // Ports are matched by name so that a port added or removed by a fix needs no edit here
  acc_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .*
  );

  acc_bridge_fabric u_bridge_fabric (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .core_rst_n(core_reset_n),
    .*
  );

  acc_ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .*
  );

endmodule
