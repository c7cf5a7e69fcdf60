// Kingman-ACC top level
// Rows from the matrix unit are registered at the west edge and checked by the
// sequencer, which sends each bank its 16 columns with the update command and
// schedules drain reads into the readout. Software reaches the register block
// from the fabric clock through a four-phase bridge.
module kingman_acc
  import acc_pkg::*;
(
  // Matrix unit
  input  logic mxu_row_valid,
  output logic mxu_row_ready,
  input  logic [ROW_BITS-1:0] mxu_row_addr,
  input  logic mxu_row_first,
  input  logic mxu_row_last,
  input  logic [ROW_DATA_BITS-1:0] mxu_row_data,

  // Fabric
  output logic fab_valid,
  input  logic fab_ready,
  output logic [LINE_BITS-1:0] fab_data,
  output logic [LINE_ADDR_BITS-1:0] fab_addr,
  output logic [TILE_BITS-1:0] fab_tile,
  output logic fab_last,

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

  // Clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,

  // Test
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic core_reset_n;
  logic fabric_reset_n;

  // Ingress
  logic ready;
  logic ready_next;
  logic row_valid;
  logic [ROW_BITS-1:0] row_addr;
  logic row_first;
  logic row_last;
  logic [ROW_DATA_BITS-1:0] row_data;

  // Bank commands
  logic upd_valid;
  logic [ROW_BITS-1:0] upd_row;
  logic upd_first;
  logic upd_round;
  logic drn_valid;
  logic [ROW_BITS-1:0] drn_row;
  logic [31:0] sr_seed;
  logic sr_seed_load;
  logic [BANKS-1:0] blk_valid;
  logic [BANKS-1:0][BLOCK_BITS-1:0] blk_data;
  logic [BANKS-1:0] blk_ready;

  // Readout
  logic tag_valid;
  logic tag_cancel;
  logic [TILE_BITS-1:0] tag_tile;
  logic [1:0] tag_format;
  logic [TILE_SCALE_BITS-1:0] tag_scale;
  logic [LINE_ADDR_BITS-1:0] tag_addr;
  logic tag_last;
  logic crd_ready;
  logic done_valid;
  logic done_cancel;
  logic [TILE_BITS-1:0] done_tile;
  logic [LINE_COUNT_BITS-1:0] done_lines;
  logic [30:0] done_absmax;

  // Register block
  logic hold_next;
  logic [TILES-1:0] tile_armed;
  logic [TILES-1:0] tile_round;
  logic [TILES-1:0][ROW_BITS-1:0] tile_row_base;
  logic [TILES-1:0][1:0] tile_format;
  logic [TILES-1:0][TILE_SCALE_BITS-1:0] tile_scale;
  logic [TILES-1:0][LINE_ADDR_BITS-1:0] tile_line_base;
  logic arm_select;
  logic arm_valid;
  logic cancel_valid;
  logic [TILE_BITS-1:0] event_tile;
  logic [ROW_BITS-1:0] range_base;
  logic [ROW_BITS:0] range_end;
  logic overlap;
  logic error_valid;
  logic [2:0] error_kind;
  logic [ROW_BITS-1:0] error_row;
  logic busy;

  // Register bridge
  logic access;
  logic access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic access_error;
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

  // Resets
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

  // Ingress
  acc_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mxu_row_valid(mxu_row_valid),
    .mxu_row_ready(mxu_row_ready),
    .mxu_row_addr(mxu_row_addr),
    .mxu_row_first(mxu_row_first),
    .mxu_row_last(mxu_row_last),
    .mxu_row_data(mxu_row_data),
    .ready_next(ready_next),
    .ready(ready),
    .row_valid(row_valid),
    .row_addr(row_addr),
    .row_first(row_first),
    .row_last(row_last),
    .row_data(row_data)
  );

  // Sequencer
  acc_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_addr(row_addr),
    .row_first(row_first),
    .row_last(row_last),
    .ready(ready),
    .ready_next(ready_next),
    .upd_valid(upd_valid),
    .upd_row(upd_row),
    .upd_first(upd_first),
    .upd_round(upd_round),
    .drn_valid(drn_valid),
    .drn_row(drn_row),
    .tag_valid(tag_valid),
    .tag_cancel(tag_cancel),
    .tag_tile(tag_tile),
    .tag_format(tag_format),
    .tag_scale(tag_scale),
    .tag_addr(tag_addr),
    .tag_last(tag_last),
    .crd_ready(crd_ready),
    .hold_next(hold_next),
    .tile_armed(tile_armed),
    .tile_round(tile_round),
    .tile_row_base(tile_row_base),
    .tile_format(tile_format),
    .tile_scale(tile_scale),
    .tile_line_base(tile_line_base),
    .perform(access),
    .arm_select(arm_select),
    .arm_valid(arm_valid),
    .cancel_valid(cancel_valid),
    .event_tile(event_tile),
    .range_base(range_base),
    .range_end(range_end),
    .overlap(overlap),
    .error_valid(error_valid),
    .error_kind(error_kind),
    .error_row(error_row),
    .busy(busy)
  );

  // Register block
  acc_registers u_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .hold_next(hold_next),
    .tile_armed(tile_armed),
    .tile_round(tile_round),
    .tile_row_base(tile_row_base),
    .tile_format(tile_format),
    .tile_scale(tile_scale),
    .tile_line_base(tile_line_base),
    .arm_select(arm_select),
    .arm_valid(arm_valid),
    .cancel_valid(cancel_valid),
    .event_tile(event_tile),
    .range_base(range_base),
    .range_end(range_end),
    .overlap(overlap),
    .error_valid(error_valid),
    .error_kind(error_kind),
    .error_row(error_row),
    .busy(busy),
    .done_valid(done_valid),
    .done_cancel(done_cancel),
    .done_tile(done_tile),
    .done_lines(done_lines),
    .done_absmax(done_absmax),
    .sr_seed(sr_seed),
    .sr_seed_load(sr_seed_load)
  );

  // Register bridge
  acc_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  acc_bridge_fabric u_bridge_fabric (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .core_rst_n(core_reset_n),
    .core_ready(core_ready),
    .start(start),
    .start_addr(start_addr),
    .start_write(start_write),
    .start_wdata(start_wdata),
    .launch(launch),
    .finish(finish),
    .acknowledged(acknowledged),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge)
  );

  // AHB-Lite slave
  acc_ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ready(core_ready),
    .start(start),
    .start_addr(start_addr),
    .start_write(start_write),
    .start_wdata(start_wdata),
    .launch(launch),
    .finish(finish),
    .acknowledged(acknowledged),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // Banks, columns 16k to 16k+15 to bank k
  acc_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .upd_valid(upd_valid),
    .upd_row(upd_row),
    .upd_first(upd_first),
    .upd_round(upd_round),
    .upd_data(row_data[0*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .drn_valid(drn_valid),
    .drn_row(drn_row),
    .sr_seed(sr_seed),
    .sr_seed_load(sr_seed_load),
    .blk_valid(blk_valid[0]),
    .blk_data(blk_data[0]),
    .blk_ready(blk_ready[0])
  );

  acc_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .upd_valid(upd_valid),
    .upd_row(upd_row),
    .upd_first(upd_first),
    .upd_round(upd_round),
    .upd_data(row_data[1*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .drn_valid(drn_valid),
    .drn_row(drn_row),
    .sr_seed(sr_seed),
    .sr_seed_load(sr_seed_load),
    .blk_valid(blk_valid[1]),
    .blk_data(blk_data[1]),
    .blk_ready(blk_ready[1])
  );

  acc_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .upd_valid(upd_valid),
    .upd_row(upd_row),
    .upd_first(upd_first),
    .upd_round(upd_round),
    .upd_data(row_data[2*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .drn_valid(drn_valid),
    .drn_row(drn_row),
    .sr_seed(sr_seed),
    .sr_seed_load(sr_seed_load),
    .blk_valid(blk_valid[2]),
    .blk_data(blk_data[2]),
    .blk_ready(blk_ready[2])
  );

  acc_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .upd_valid(upd_valid),
    .upd_row(upd_row),
    .upd_first(upd_first),
    .upd_round(upd_round),
    .upd_data(row_data[3*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .drn_valid(drn_valid),
    .drn_row(drn_row),
    .sr_seed(sr_seed),
    .sr_seed_load(sr_seed_load),
    .blk_valid(blk_valid[3]),
    .blk_data(blk_data[3]),
    .blk_ready(blk_ready[3])
  );

  // Readout
  acc_readout u_readout (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .blk0_valid(blk_valid[0]),
    .blk0_data(blk_data[0]),
    .blk0_ready(blk_ready[0]),
    .blk1_valid(blk_valid[1]),
    .blk1_data(blk_data[1]),
    .blk1_ready(blk_ready[1]),
    .blk2_valid(blk_valid[2]),
    .blk2_data(blk_data[2]),
    .blk2_ready(blk_ready[2]),
    .blk3_valid(blk_valid[3]),
    .blk3_data(blk_data[3]),
    .blk3_ready(blk_ready[3]),
    .tag_valid(tag_valid),
    .tag_cancel(tag_cancel),
    .tag_tile(tag_tile),
    .tag_format(tag_format),
    .tag_scale(tag_scale),
    .tag_addr(tag_addr),
    .tag_last(tag_last),
    .crd_ready(crd_ready),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .fab_data(fab_data),
    .fab_addr(fab_addr),
    .fab_tile(fab_tile),
    .fab_last(fab_last),
    .done_valid(done_valid),
    .done_cancel(done_cancel),
    .done_tile(done_tile),
    .done_lines(done_lines),
    .done_absmax(done_absmax)
  );

  // The flow stitches the top's own chains
  assign scan_out[23:20] = '0;

endmodule
