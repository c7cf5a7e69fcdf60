// AHB-Lite master for the register port, with checks of the slave's responses
module acc_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import acc_ref_pkg::*;

  typedef struct packed {
    int id;
    bit select;
    bit write;
    logic [11:0] address;
    logic [1:0] trans;
    logic [2:0] size;
    logic [31:0] wdata;
    int foreign_waits;
    longint not_before;
  } request_t;

  localparam int TIMEOUT_EDGES = 3000;

  request_t waiting [$];
  ahb_result_t results [int];
  event finished;
  int next_id = 1;

  longint edge_count = 0;
  longint release_edge = 0;
  int reset_edges = 0;
  bit pipelined = 0;
  bit idle_noise = 0;
  bit reset_bypass = 0;
  real drive_delay = 0.4;

  request_t address_phase;
  bit address_valid = 0;
  longint address_edge;
  longint address_cycle;
  request_t data_phase;
  bit data_valid = 0;
  longint data_edge;
  longint data_cycle;
  bit error_first = 0;
  int waits = 0;
  int foreign_left = 0;
  bit foreign_phase = 0;
  logic [31:0] expected_rdata = 0;
  realtime last_edge = 0;
  event kick;

  int unsigned transfers = 0;
  int unsigned errors_seen = 0;
  int unsigned wait_states = 0;
  int unsigned longest_wait = 0;

  assign hready = foreign_phase ? (foreign_left == 0) : hreadyout;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
  end

  function automatic int submit(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                logic [1:0] trans = 2'd2, longint not_before = 0, bit select = 1,
                                int foreign_waits = 0);
    request_t request;
    request.id = next_id++;
    request.select = select;
    request.write = write;
    request.address = address;
    request.trans = trans;
    request.size = size;
    request.wdata = wdata;
    request.foreign_waits = foreign_waits;
    request.not_before = not_before;
    waiting.push_back(request);
    ->kick;
    return request.id;
  endfunction

  task automatic collect(int id, output ahb_result_t result);
    while (!results.exists(id)) @(finished);
    result = results[id];
    results.delete(id);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output ahb_result_t result, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2,
                          input longint not_before = 0);
    int id = submit(write, address, wdata, size, trans, not_before);
    collect(id, result);
  endtask

  function automatic void finish(request_t request, int response, logic [31:0] rdata, longint start_edge,
                                 longint start_cycle);
    ahb_result_t result;
    result.response = response;
    result.rdata = rdata;
    result.address_edge = start_edge;
    result.start_cycle = start_cycle;
    result.end_edge = edge_count;
    result.end_cycle = core_cycle;
    results[request.id] = result;
    ->finished;
  endfunction

  // A new address phase may be sampled from E3 after the fabric reset, or from E1 in scan_mode
  function automatic bit may_start(request_t request);
    return rst_n && (reset_bypass || (reset_edges == 0 && edge_count + 1 >= release_edge + 2)) &&
           (edge_count + 1 >= request.not_before) && (pipelined || !data_valid || !request.select);
  endfunction

  function automatic void drive_address();
    hsel = address_phase.select;
    haddr = address_phase.address;
    htrans = address_phase.trans;
    hwrite = address_phase.write;
    hsize = address_phase.size;
  endfunction

  // A request made in the middle of an idle cycle goes on the bus at once, to be sampled at the next edge
  always @(kick) begin
    if (!address_valid && waiting.size() > 0 && may_start(waiting[0]) && $realtime - last_edge > drive_delay) begin
      address_phase = waiting.pop_front();
      address_valid = 1;
      drive_address();
    end
  end

  // The response is forced as soon as the reset is asserted, not at the next edge
  always @(negedge rst_n) begin
    #0.02;
    check(hreadyout && !hresp, $sformatf("hreadyout %0d hresp %0d 20 ps after fabric_rst_n fell", hreadyout, hresp));
  end

  always @(posedge clk) begin : engine
    logic ready_now;
    logic readyout_now;
    logic resp_now;
    logic [31:0] rdata_now;
    bit read_done;

    ready_now = hready;
    readyout_now = hreadyout;
    resp_now = hresp;
    rdata_now = hrdata;
    read_done = 0;
    edge_count++;
    last_edge = $realtime;

    if (!rst_n) begin
      reset_edges++;
      if (address_valid && address_phase.select) finish(address_phase, RESP_LOST, 0, -1, -1);
      if (data_valid && data_phase.select) finish(data_phase, RESP_LOST, 0, data_edge, data_cycle);
      // the master is reset with the slave, so requests not yet started are dropped too
      while (waiting.size() > 0) finish(waiting.pop_front(), RESP_LOST, 0, -1, -1);
      address_valid = 0;
      data_valid = 0;
      foreign_phase = 0;
      foreign_left = 0;
      error_first = 0;
      waits = 0;
      check(readyout_now && !resp_now, $sformatf("hreadyout %0d hresp %0d while fabric_rst_n is asserted",
                                                 readyout_now, resp_now));
      if (reset_edges >= 2) begin
        check(rdata_now == 0, $sformatf("hrdata 0x%08h after the fabric reset", rdata_now));
        expected_rdata = 0;
      end
    end else begin
      if (reset_edges > 0) begin
        release_edge = edge_count;
        reset_edges = 0;
      end
      if (edge_count <= release_edge + 2 && !reset_bypass)
        check(readyout_now && !resp_now, $sformatf("hreadyout %0d hresp %0d at E%0d of fabric_clk", readyout_now,
                                                   resp_now, edge_count - release_edge + 1));

      // data phase
      if (data_valid && data_phase.select) begin
        if (!readyout_now) begin
          if (resp_now) begin
            if (error_first) fail("ERROR response held its first cycle twice");
            error_first = 1;
          end else begin
            if (error_first) fail("ERROR response: second cycle lacks hreadyout");
            waits++;
            wait_states++;
          end
          if (waits > TIMEOUT_EDGES) begin
            fail($sformatf("AHB %s of 0x%03h got no response in %0d cycles", data_phase.write ? "write" : "read",
                           data_phase.address, waits));
            finish(data_phase, RESP_TIMEOUT, 0, data_edge, data_cycle);
            data_valid = 0;
            waits = 0;
          end
        end else begin
          if (resp_now && !error_first) fail("ERROR response without its first cycle (hreadyout low)");
          if (!resp_now && error_first) fail("ERROR response whose second cycle has hresp low");
          if (waits > longest_wait) longest_wait = waits;
          transfers++;
          if (resp_now) errors_seen++;
          if (!resp_now && !data_phase.write) begin
            expected_rdata = rdata_now;
            read_done = 1;
          end
          finish(data_phase, resp_now ? RESP_ERROR : RESP_OKAY, rdata_now, data_edge, data_cycle);
          error_first = 0;
          waits = 0;
          data_valid = 0;
        end
      end else begin
        check(readyout_now && !resp_now, $sformatf("hreadyout %0d hresp %0d with no transfer to the slave",
                                                   readyout_now, resp_now));
        if (data_valid) begin
          if (foreign_left > 0) foreign_left--;
          else begin
            data_valid = 0;
            foreign_phase = 0;
          end
        end
      end
      if (!read_done)
        check(rdata_now == expected_rdata, $sformatf("hrdata 0x%08h changed from the last read's 0x%08h", rdata_now,
                                                     expected_rdata));

      // address phase
      if (address_valid && ready_now && !data_valid) begin
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1;
          data_edge = edge_count;
          data_cycle = core_cycle;
          if (!address_phase.select) begin
            foreign_phase = 1;
            foreign_left = address_phase.foreign_waits;
            if (foreign_left == 0) begin
              data_valid = 0;
              foreign_phase = 0;
            end
          end
        end else if (address_phase.select)
          finish(address_phase, RESP_OKAY, rdata_now, edge_count, core_cycle);
        address_valid = 0;
      end
      if (!address_valid && waiting.size() > 0 && may_start(waiting[0])) begin
        address_phase = waiting.pop_front();
        address_valid = 1;
      end
    end

    #(drive_delay);
    if (address_valid) drive_address();
    else begin
      hsel = idle_noise ? 1'($urandom) : 1'b0;
      haddr = 12'($urandom);
      htrans = idle_noise ? 2'($urandom_range(1)) : 2'd0;
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end
    hwdata = (data_valid && data_phase.select && data_phase.write) ? data_phase.wdata : $urandom;
  end
endmodule
