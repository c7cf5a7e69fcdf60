// Self-checking testbench of Kingman-ACC
module kingman_acc_tb;
  import acc_pkg::*;
  import acc_ref_pkg::*;
  import acc_model_pkg::*;

  // Clocks and resets
  real core_period = 1.25;
  real fabric_period = 2.0;
  real fabric_phase = 0.537;
  logic core_clk = 0;
  logic fabric_clk = 0;
  // Both resets start released and fall 50 ps in (see the power-on reset below)
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  realtime last_core_edge = 0;
  realtime last_fabric_edge = 0;

  // Ports
  logic mxu_row_valid;
  logic mxu_row_ready;
  logic [ROW_BITS-1:0] mxu_row_addr;
  logic mxu_row_first;
  logic mxu_row_last;
  logic [ROW_DATA_BITS-1:0] mxu_row_data;
  logic fab_valid;
  logic fab_ready;
  logic [LINE_BITS-1:0] fab_data;
  logic [LINE_ADDR_BITS-1:0] fab_addr;
  logic [TILE_BITS-1:0] fab_tile;
  logic fab_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  kingman_acc dut (
    .mxu_row_valid(mxu_row_valid),
    .mxu_row_ready(mxu_row_ready),
    .mxu_row_addr(mxu_row_addr),
    .mxu_row_first(mxu_row_first),
    .mxu_row_last(mxu_row_last),
    .mxu_row_data(mxu_row_data),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .fab_data(fab_data),
    .fab_addr(fab_addr),
    .fab_tile(fab_tile),
    .fab_last(fab_last),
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
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint core_cycle = 0;

  acc_mxu_driver mxu (
    .clk(core_clk),
    .valid(mxu_row_valid),
    .address(mxu_row_addr),
    .first(mxu_row_first),
    .last(mxu_row_last),
    .data(mxu_row_data),
    .ready(mxu_row_ready)
  );

  acc_fab_sink sink (
    .clk(core_clk),
    .ready(fab_ready)
  );

  acc_ahb_master ahb (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .core_cycle(core_cycle),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  acc_model model;
  string test_name = "workload";
  bit trace_ahb = 0;
  int unsigned seed = 1;
  realtime watchdog_ns = 100000;

  // Port monitor, core side
  bit line_waiting = 0;
  logic [LINE_BITS-1:0] held_data = 0;
  logic [25:0] held_addr = 0;
  logic [2:0] held_tile = 0;
  logic held_last = 0;
  int core_reset_edges = 0;
  longint core_e1 = -100;
  bit expect_ready_low = 0;
  bit hold_possible = 0;
  longint ready_low_last = -100;
  bit window_open = 0;
  int window_target = 0;
  int window_rows = 0;
  longint window_first = 0;
  longint window_last = 0;
  int window_stalls = 0;
  int window_gaps = 0;
  bit workload_open = 0;
  int workload_rows = 0;
  longint workload_first = 0;
  longint workload_last = 0;
  int workload_idle = 0;
  int workload_stalls = 0;
  int unsigned stall_cycles = 0;
  int unsigned lines_taken = 0;
  int unsigned distance_seen [9] = '{default: 0};
  bit vector_hook = 0;

  typedef struct packed {
    int case_number;
    int row;
    int line;
    logic [LINE_BITS-1:0] data;
  } file_line_t;

  file_line_t file_lines [$];
  int unsigned file_lines_checked = 0;

  always @(posedge core_clk) begin : monitor
    core_cycle++;
    last_core_edge = $realtime;
    env.core_cycle = core_cycle;
    if (core_rst_n && core_e1 > 0 && !scan_mode) check(scan_out == 0, $sformatf("scan_out 0x%06h in functional operation", scan_out));
    if (!core_rst_n) begin
      core_reset_edges++;
      if (mxu_row_ready) fail("mxu_row_ready high while core_rst_n is asserted");
      if (fab_valid) fail("fab_valid high while core_rst_n is asserted");
      line_waiting = 0;
      if (core_reset_edges >= 2) begin
        check(fab_data == 0 && fab_addr == 0 && fab_tile == 0 && fab_last == 0,
              "fab_ payload not zero during the core reset");
        held_data = 0;
        held_addr = 0;
        held_tile = 0;
        held_last = 0;
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_e1 = core_cycle;
        core_reset_edges = 0;
      end
      if (core_cycle - core_e1 < 3 && !scan_mode)
        check(!mxu_row_ready, $sformatf("mxu_row_ready high at E%0d after core_rst_n rose", core_cycle - core_e1 + 1));
      if (expect_ready_low) check(!mxu_row_ready, "mxu_row_ready high while CONTROL.HOLD is set");
      // Drains are four cycles apart and each takes at most one cycle of mxu_row_ready
      if (!mxu_row_ready && core_cycle - core_e1 >= 3 && !hold_possible) begin
        check(core_cycle - ready_low_last >= 4, $sformatf("mxu_row_ready low at cycles %0d and %0d", ready_low_last,
                                                          core_cycle));
        ready_low_last = core_cycle;
      end

      // rows
      if (mxu_row_valid && !mxu_row_ready) stall_cycles++;
      if (mxu_row_valid && mxu_row_ready) begin
        longint distance;
        distance = core_cycle - model.row_applied[mxu_row_addr];
        if (distance >= 1 && distance <= 8) distance_seen[distance]++;
        model.accept(core_cycle, int'(mxu_row_addr), mxu_row_first, mxu_row_last, mxu_row_data);
        if (window_open) begin
          if (window_rows == 0) window_first = core_cycle;
          window_rows++;
          window_last = core_cycle;
          if (window_rows == window_target) window_open = 0;
        end
        if (workload_open) begin
          if (workload_rows == 0) workload_first = core_cycle;
          workload_rows++;
          workload_last = core_cycle;
        end
      end else if (workload_open && workload_rows > 0) begin
        if (mxu_row_valid) workload_stalls++;
        else workload_idle++;
      end
      if (!(mxu_row_valid && mxu_row_ready) && window_open && window_rows > 0) begin
        if (mxu_row_valid) begin
          window_stalls++;
          fail("mxu_row_ready low in the accumulate window, with no drain pending and HOLD clear");
        end else
          window_gaps++;
      end

      // lines
      if (fab_valid) begin
        if (!line_waiting) begin
          if (vector_hook) check_file_line();
          model.line_offered(core_cycle, int'(fab_tile), fab_addr, fab_last, fab_data);
          held_data = fab_data;
          held_addr = fab_addr;
          held_tile = fab_tile;
          held_last = fab_last;
          line_waiting = 1;
        end else
          check(fab_data == held_data && fab_addr == held_addr && fab_tile == held_tile && fab_last == held_last,
                "fab_ line changed while it waited for fab_ready");
        if (fab_ready) begin
          model.line_taken(core_cycle);
          lines_taken++;
          line_waiting = 0;
        end
        env.line_waiting = line_waiting;
      end else begin
        if (line_waiting) fail("fab_valid fell before its line was taken");
        line_waiting = 0;
        check(fab_data == held_data && fab_addr == held_addr && fab_tile == held_tile && fab_last == held_last,
              "fab_ payload changed while fab_valid was low");
      end
    end
    env.line_waiting = line_waiting;
    ->env.core_tick;
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
    ->env.fabric_tick;
  end

  function automatic void check_file_line();
    file_line_t expected;
    if (file_lines.size() == 0) begin
      fail("line on fab_ beyond the vector file's lines");
      return;
    end
    expected = file_lines.pop_front();
    file_lines_checked++;
    if (fab_data !== expected.data) begin
      string text = "";
      for (int j = 0; j < 16; j++)
        if (fab_data[32*j+:32] !== expected.data[32*j+:32] && text.len() < 160)
          text = {text, $sformatf(" word %0d: 0x%08h/0x%08h", j, fab_data[32*j+:32], expected.data[32*j+:32])};
      fail($sformatf("vector case %0d row %0d line %0d: fab_data differs from the file (got/file)%s",
                     expected.case_number, expected.row, expected.line, text));
    end
  endfunction

  // Stimulus functions

  function automatic void step(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic core_cycles(int count);
    env.core_cycles(count);
  endtask

  task automatic fabric_cycles(int count);
    env.fabric_cycles(count);
  endtask

  // Step away from both clocks' edges so that an asynchronous pin change is not on an edge
  task automatic clear_of_edges();
    forever begin
      realtime now = $realtime;
      bit near = 0;
      for (int k = 0; k < 3; k++) begin
        realtime core_edge = last_core_edge + k * core_period / 2;
        realtime fabric_edge = last_fabric_edge + k * fabric_period / 2;
        if (now - core_edge < 0.06 && core_edge - now < 0.06) near = 1;
        if (now - fabric_edge < 0.06 && fabric_edge - now < 0.06) near = 1;
      end
      if (!near) return;
      #0.07;
    end
  endtask

  // Middle of a fabric cycle, clear of core edges: an access made now is sampled at the next fabric edge
  task automatic mid_fabric_cycle();
    forever begin
      realtime since = $realtime - last_fabric_edge;
      realtime core_since = $realtime - last_core_edge;
      if (since > 0.5 && since < fabric_period - 0.3 && core_since > 0.06 && core_since < core_period - 0.06)
        return;
      #0.05;
    end
  endtask

  // Both clocks repeat their relative phase every 5 fabric cycles
  task automatic align_clocks();
    @(posedge fabric_clk);
    while (ahb.edge_count % 5 != 0) @(posedge fabric_clk);
  endtask

  task automatic feed(int row, bit first, bit last, logic [ROW_DATA_BITS-1:0] data);
    env.feed(row, first, last, data);
  endtask

  task automatic feed_bubbles(int count);
    env.feed_bubbles(count);
  endtask

  task automatic settle(int extra = 16);
    env.settle(extra);
  endtask

  task automatic stream_tile(int base, int count, int passes, int low = -8, int high = 8);
    env.stream_tile(base, count, passes, low, high);
  endtask

  task automatic close_open_rows(int base, int count);
    env.close_open_rows(base, count);
  endtask

  // Register access

  localparam int RULE_NORMAL = 0;
  localparam int RULE_ERROR = 1;
  localparam int RULE_EITHER = 2;
  localparam int RULE_STALE = 3;

  longint core_assert_edges [$];
  longint core_release_edges [$];

  // What a core reset allows for an access, from the fabric edges of its address phase and response
  function automatic int core_reset_rule(ahb_result_t result);
    int rule = RULE_NORMAL;
    if (result.address_edge < 0) return RULE_NORMAL;
    foreach (core_assert_edges[i]) begin
      longint asserted = core_assert_edges[i];
      longint released = (i < core_release_edges.size()) ? core_release_edges[i] : 64'h7FFF_FFFF_FFFF_FFFF;
      // The slave sees the core reset through a two-flop synchronizer, so an OKAY sampled at one of the
      // first four edges after the assertion may stand
      if (result.address_edge < asserted && result.end_edge >= asserted)
        rule = (result.end_edge <= asserted + 3) ? RULE_STALE : RULE_ERROR;
      else if (result.address_edge >= asserted && result.address_edge < released)
        rule = RULE_ERROR;
      else if (result.address_edge >= released && result.address_edge <= released + 5)
        rule = RULE_EITHER;
    end
    return rule;
  endfunction

  typedef struct packed {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    int expected;
    bit cancel;
    bit clear;
    bit transfer;
    int tile;
  } access_t;


  // A task, not a function: Verilator may evaluate both arms of an if that assigns a function's result
  task automatic access_begin(output access_t access, input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2,
                              input longint not_before = 0);
    access.write = write;
    access.address = address;
    access.wdata = wdata;
    access.size = size;
    access.tile = (int'(address) - int'(REG_TILE)) / 32;
    access.cancel = write && address >= REG_TILE && address < 12'h200 && int'(address[4:0]) == TILE_CONTROL &&
                    wdata[1:0] == 2'b10;
    access.clear = write && address == REG_ERROR && size == 3'd2 && trans[1];
    access.transfer = trans[1];
    if (!trans[1]) access.expected = EXPECT_OKAY;
    else if (size != 3'd2 || address[1:0] != 0 || !acc_model::mapped(address)) access.expected = EXPECT_ERROR;
    else if (write) access.expected = model.write_expect(address, wdata);
    else access.expected = EXPECT_OKAY;
    access.cancel = access.cancel && trans[1];
    if (access.cancel) model.cancel_begin(access.tile);
    if (access.clear && access.expected == EXPECT_OKAY) model.clear_begin(wdata[3:0]);
    access.id = ahb.submit(write, address, wdata, size, trans, not_before);
    if (trace_ahb)
      $display("[%0.3f ns] ahb submit %0d %s 0x%03h at edge %0d (queue %0d, address phase %0d, data phase %0d, release E1 %0d)",
               $realtime, access.id, write ? "write" : "read", address, ahb.edge_count, ahb.waiting.size(),
               ahb.address_valid, ahb.data_valid, ahb.release_edge);
  endtask

  // With model_frozen set, only the response is judged: the model was reset after the access was performed
  bit model_frozen = 0;

  function automatic void access_end(access_t access, ahb_result_t result);
    int rule = core_reset_rule(result);
    string what = $sformatf("AHB %s of 0x%03h (data 0x%08h, size %0d)", access.write ? "write" : "read",
                            access.address, access.wdata, access.size);
    bit effect = 0;
    if (trace_ahb)
      $display("[%0.3f ns] ahb %s 0x%03h data 0x%08h size %0d: response %0d rdata 0x%08h edges %0d..%0d rule %0d expect %0d",
               $realtime, access.write ? "write" : "read ", access.address, access.wdata, access.size,
               result.response, result.rdata, result.address_edge, result.end_edge, rule, access.expected);
    if (!access.transfer) begin
      check(result.response == RESP_OKAY, $sformatf("%s as an IDLE or BUSY transfer: not OKAY", what));
    end else if (result.response == RESP_LOST || result.response == RESP_TIMEOUT) begin
      if (access.write && access.expected != EXPECT_ERROR && result.address_edge >= 0 && rule == RULE_NORMAL)
        model.write_maybe(access.address, access.wdata);
    end else if (rule == RULE_ERROR) begin
      check(result.response == RESP_ERROR,
            $sformatf("%s while the core is or was just in reset: OKAY, expected ERROR (address phase at fabric edge %0d, response at %0d, core_rst_n fell before edge %0d and rose before edge %0d)",
                      what, result.address_edge, result.end_edge, core_assert_edges[$],
                      core_release_edges.size() == core_assert_edges.size() ? core_release_edges[$] : -1));
    end else if (rule == RULE_STALE) begin
    end else if (rule == RULE_EITHER && result.response == RESP_ERROR) begin
    end else begin
      if (access.expected == EXPECT_OKAY)
        check(result.response == RESP_OKAY, $sformatf("%s: ERROR response, expected OKAY", what));
      if (access.expected == EXPECT_ERROR)
        check(result.response == RESP_ERROR, $sformatf("%s: OKAY response, expected ERROR", what));
      effect = (result.response == RESP_OKAY && access.expected != EXPECT_ERROR && !model_frozen);
      if (effect && !access.write) model.read_check(access.address, result.rdata, result.start_cycle, result.end_cycle);
    end
    if (access.cancel) begin
      if (effect) model.cancel_end(access.tile);
      else model.tile_cancel_window[access.tile] = 0;
    end
    if (access.clear && access.expected == EXPECT_OKAY) begin
      if (effect) model.clear_end();
      else model.clear_active = 0;
    end
    if (effect && access.write && !access.cancel && !access.clear) model.write_apply(access.address, access.wdata);
  endfunction

  // Register requests from the steps in acc_env are served here, one at a time
  initial begin : register_server
    wait (env != null);
    forever begin
      reg_request_t request;
      access_t access;
      ahb_result_t result;
      while (env.reg_requests.size() == 0) @(env.reg_wake);
      request = env.reg_requests.pop_front();
      access_begin(access, request.write, request.address, request.wdata, request.size, request.trans,
                            request.not_before);
      ahb.collect(access.id, result);
      access_end(access, result);
      env.reg_answers[request.id] = result;
      ->env.reg_answered;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response, input logic [2:0] size = 3'd2,
                            input logic [1:0] trans = 2'd2, input longint not_before = 0);
    env.reg_access(write, address, wdata, rdata, response, size, trans, not_before);
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    env.write_reg(address, data);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    env.read_reg(address, data);
  endtask

  task automatic peek(logic [11:0] address);
    env.peek(address);
  endtask

  task automatic arm_tile(int t, int base, int count, int format, int scale, logic [25:0] line_base);
    env.arm_tile(t, base, count, format, scale, line_base);
  endtask

  task automatic wait_tile_done(int t, int limit = 20000, bit results = 1);
    env.wait_tile_done(t, limit, results);
  endtask

  task automatic wait_tile_settled(int t, int limit = 20000);
    env.wait_tile_settled(t, limit);
  endtask

  task automatic wait_all_drained(int limit = 40000);
    env.wait_all_drained(limit);
  endtask

  task automatic check_errors_clear_all();
    env.check_errors_clear_all();
  endtask

  task automatic read_all_registers();
    env.read_all_registers();
  endtask

  // Resets

  task automatic assert_core_reset();
    clear_of_edges();
    core_rst_n = 0;
    core_assert_edges.push_back(ahb.edge_count + 1);
    model.reset();
    env.flush();
    #0.05;
    check(!mxu_row_ready, "mxu_row_ready did not fall as soon as core_rst_n was asserted");
    check(!fab_valid, "fab_valid did not fall as soon as core_rst_n was asserted");
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    core_rst_n = 1;
    core_release_edges.push_back(ahb.edge_count + 1);
  endtask

  task automatic core_reset_pulse(int core_edges = 18);
    assert_core_reset();
    core_cycles(core_edges);
    #0.2;
    release_core_reset();
  endtask

  task automatic fabric_reset_pulse(realtime length = 23.0);
    clear_of_edges();
    fabric_rst_n = 0;
    #(length);
    clear_of_edges();
    fabric_rst_n = 1;
  endtask

`include "kingman_acc_tb_tests.svh"

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    // Without +seed each test takes its own seed, so the reset runs differ in their fabric_clk phase
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    trace_ahb = $test$plusargs("trace_ahb");
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test_name.substr(0, 4) == "reset") fabric_phase = 0.113 + 0.01 * real'($urandom_range(160));
    model = new();
    env = new(model);
    model_self_check();
    $display("kingman_acc_tb: test %s seed %0d core_clk %0.3f ns fabric_clk %0.3f ns phase %0.3f ns", test_name, seed,
             core_period, fabric_period, fabric_phase);
    fork
      // Power-on reset: both pins fall before the first clock edge (the
      // earliest fabric edge is at 113 ps). A pin held low from time 0 has no
      // falling edge, so a simulator left the reset synchronizers' flops at
      // their start state where silicon clears them at once, and the netlist
      // runs from a random start state failed the AHB reset checks.
      begin
        #0.05;
        core_rst_n = 0;
        fabric_rst_n = 0;
      end
      forever begin
        #(core_period / 2);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2);
          fabric_clk = ~fabric_clk;
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    join_none

    // Power-on reset of both domains
    core_assert_edges.push_back(0);
    core_cycles(20);
    #0.2;
    release_core_reset();
    #0.9;
    clear_of_edges();
    fabric_rst_n = 1;
    core_cycles(20);

    case (test_name)
      "workload": test_workload();
      "recurrence": test_recurrence();
      "formats": test_formats();
      "vectors": test_vectors();
      "errors": test_errors();
      "cancel": test_cancel();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_ahb": test_reset_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    if (!model.drained_all()) fail($sformatf("test ended with tile %0d still to drain", model.drain_queue[0]));

    $display("FIGURE cycles %0d", core_cycle);
    $display("summary: rows accepted %0d, applied %0d, dropped UNMAPPED %0d RECUR %0d FIRST_NOT_FREE %0d PASS_NOT_ACCUM %0d",
             model.rows_accepted, model.rows_applied, model.rows_dropped[1], model.rows_dropped[2],
             model.rows_dropped[3], model.rows_dropped[4]);
    $display("summary: row recurrence distances 1..5 seen %0d %0d %0d %0d %0d, stall cycles %0d", distance_seen[1],
             distance_seen[2], distance_seen[3], distance_seen[4], distance_seen[5], stall_cycles);
    $display("summary: lines checked %0d (taken %0d), tiles DONE %0d, CANCELLED %0d", model.lines_checked,
             lines_taken, model.tiles_done, model.tiles_cancelled);
    $display("summary: AHB transfers %0d (%0d ERROR), longest wait %0d cycles, reads checked %0d, writes %0d",
             ahb.transfers, ahb.errors_seen, ahb.longest_wait, model.reads_checked, model.writes_checked);
    $display("summary: %0d checks, %0d failed, %0d core cycles", check_count, fail_count, core_cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed; first: %s", fail_count, first_failure);
    $finish;
  end
endmodule
