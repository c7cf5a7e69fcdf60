`timescale 1ps/1ps
// Resets close to a fabric_clk edge during a register access, on the gate netlist of the bridge
module bridge_reset_tb;

  localparam integer CORE_PERIOD = 1250;
  localparam integer FABRIC_PERIOD = 2000;
  localparam integer FABRIC_PHASE = 537;
  localparam integer DRIVE_DELAY = 400;
  localparam integer TIMEOUT_CYCLES = 400;
  localparam integer RESP_OKAY = 0;
  localparam integer RESP_ERROR = 1;
  localparam integer RESP_NONE = 2;
  localparam integer RESP_UNKNOWN = 3;

  localparam [11:0] CONTROL = 12'h004;
  localparam [11:0] STATUS = 12'h008;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  logic scan_en = 0;
  logic scan_mode = 0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  wire access;
  wire access_write;
  wire [11:2] access_addr;
  wire [31:0] access_wdata;
  logic [31:0] access_rdata = 0;
  logic access_error = 0;

  // The only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  bridge_reset_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Accesses performed by the core side
  integer performed = 0;
  logic [11:0] performed_addr [0:63];
  logic [31:0] performed_data [0:63];
  logic performed_write [0:63];
  bit logging = 0;
  bit unknown_access = 0;

  always @(posedge core_clk) begin
    if (logging && core_rst_n) begin
      if (access === 1'b1) begin
        if (performed < 64) begin
          performed_addr[performed] = {access_addr, 2'b00};
          performed_data[performed] = access_wdata;
          performed_write[performed] = access_write;
        end
        performed = performed + 1;
      end else if (access !== 1'b0) begin
        unknown_access = 1;
      end
    end
  end

  function automatic integer times_performed(input integer first, input [11:0] address, input [31:0] data);
    integer count;
    count = 0;
    for (integer i = first; i < performed && i < 64; i = i + 1)
      if (performed_write[i] === 1'b1 && performed_addr[i] === address && performed_data[i] === data)
        count = count + 1;
    return count;
  endfunction

  function automatic string performed_list();
    string text;
    text = "";
    for (integer i = 0; i < performed && i < 64; i = i + 1)
      text = {text, $sformatf(" %s 0x%03h 0x%08h", performed_write[i] ? "W" : "R", performed_addr[i],
                              performed_data[i])};
    return text;
  endfunction

  // AHB master
  task automatic address_phase(input [11:0] address);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
  endtask

  task automatic idle_bus();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // Sampled at the next edge. Returns just after that edge, with the write data driven.
  task automatic write_sampled(input [11:0] address, input [31:0] data, output bit taken);
    address_phase(address);
    @(posedge fabric_clk);
    taken = ahb_hreadyout === 1'b1;
    #(DRIVE_DELAY);
    idle_bus();
    ahb_hwdata = data;
  endtask

  task automatic data_phase(output integer response, output integer waits);
    response = RESP_NONE;
    waits = 0;
    while (response == RESP_NONE && waits < TIMEOUT_CYCLES) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1)
        response = (ahb_hresp === 1'b0) ? RESP_OKAY : (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_UNKNOWN;
      else if (ahb_hreadyout !== 1'b0)
        response = RESP_UNKNOWN;
      else
        waits = waits + 1;
    end
    #(DRIVE_DELAY);
  endtask

  task automatic write(input [11:0] address, input [31:0] data, output integer response, output integer waits);
    bit taken;
    write_sampled(address, data, taken);
    if (!taken) response = RESP_UNKNOWN;
    else data_phase(response, waits);
  endtask

  function automatic string response_name(input integer response, input integer waits);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_NONE: return $sformatf("no response in %0d fabric cycles", waits);
      default: return "unknown response";
    endcase
  endfunction

  // Result
  string scenario = "core";
  integer lead = 10;
  string failures = "";

  task automatic expect_true(input bit condition, input string text);
    // Icarus mishandles a conditional operator on strings
    if (!condition) begin
      if (failures == "") failures = text;
      else failures = {failures, "; ", text};
    end
  endtask

  task automatic fabric_cycles(input integer count);
    repeat (count) @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  // Both pins fall after time zero, so that the synchronizers see an edge
  task automatic power_on_reset();
    #50;
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(20 * CORE_PERIOD + 200);
    core_rst_n = 1;
    fabric_rst_n = 1;
    fabric_cycles(12);
    logging = 1;
  endtask

  // Write 1 to CONTROL, then write 2 to STATUS, whose wait for the acknowledge the core reset cuts
  task automatic core_reset_case();
    integer response;
    integer waits;
    integer before_release;
    bit taken;

    write(CONTROL, 32'h11, response, waits);
    expect_true(response == RESP_OKAY, $sformatf("write 1: %s", response_name(response, waits)));
    fabric_cycles(8);

    // The slave launches write 2 at the edge after its address phase
    write_sampled(STATUS, 32'h22, taken);
    expect_true(taken, "write 2 not sampled");
    fork
      data_phase(response, waits);
      begin
        #(2 * FABRIC_PERIOD - DRIVE_DELAY - lead);
        core_rst_n = 0;
        #(16 * CORE_PERIOD);
        before_release = performed;
        core_rst_n = 1;
      end
    join
    expect_true(response == RESP_ERROR, $sformatf("write 2: %s, expected ERROR", response_name(response, waits)));

    // Sampled at the eighth edge after the release
    repeat (7) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    write(CONTROL, 32'h33, response, waits);
    expect_true(response == RESP_OKAY, $sformatf("write 3: %s, expected OKAY", response_name(response, waits)));
    fabric_cycles(10);

    expect_true(times_performed(0, CONTROL, 32'h11) == 1,
                $sformatf("write 1 performed %0d times", times_performed(0, CONTROL, 32'h11)));
    expect_true(times_performed(0, STATUS, 32'h22) <= 1,
                $sformatf("write 2 performed %0d times", times_performed(0, STATUS, 32'h22)));
    expect_true(performed == before_release + 1 && times_performed(before_release, CONTROL, 32'h33) == 1,
                $sformatf("%0d accesses performed after the release, expected write 3 alone", performed - before_release));
  endtask

  // Write A to CONTROL, then write B to STATUS, whose launch edge the fabric reset meets
  task automatic fabric_reset_case();
    integer response;
    integer waits;
    integer after_a;
    bit taken;

    write(CONTROL, 32'h11, response, waits);
    expect_true(response == RESP_OKAY, $sformatf("write A: %s", response_name(response, waits)));
    fabric_cycles(8);
    after_a = performed;

    write_sampled(STATUS, 32'h22, taken);
    expect_true(taken, "write B not sampled");
    #(FABRIC_PERIOD - DRIVE_DELAY - lead);
    fabric_rst_n = 0;
    #(16 * CORE_PERIOD);
    fabric_rst_n = 1;
    fabric_cycles(12);

    // Write C shows that the bridge works after the reset
    write(CONTROL, 32'h44, response, waits);
    expect_true(response == RESP_OKAY, $sformatf("write C: %s, expected OKAY", response_name(response, waits)));
    fabric_cycles(10);

    expect_true(after_a == 1 && times_performed(0, CONTROL, 32'h11) == 1,
                $sformatf("write A performed %0d times", times_performed(0, CONTROL, 32'h11)));
    expect_true(times_performed(0, STATUS, 32'h22) <= 1,
                $sformatf("write B performed %0d times", times_performed(0, STATUS, 32'h22)));
    expect_true(times_performed(0, CONTROL, 32'h44) == 1,
                $sformatf("write C performed %0d times", times_performed(0, CONTROL, 32'h44)));
    expect_true(performed == 2 + times_performed(0, STATUS, 32'h22), "an access was performed that no write asked for");
  endtask

  initial begin
    void'($value$plusargs("case=%s", scenario));
    void'($value$plusargs("lead=%d", lead));
    power_on_reset();
    if (scenario == "core") core_reset_case();
    else if (scenario == "fabric") fabric_reset_case();
    else expect_true(0, $sformatf("unknown case %s", scenario));
    expect_true(!unknown_access, "access unknown at a core_clk edge out of reset");
    if (failures == "")
      $display("CASE %s %0d ps: PASS, performed%s", scenario, lead, performed_list());
    else
      $display("CASE %s %0d ps: FAIL, %s; performed%s", scenario, lead, failures, performed_list());
    $finish;
  end

  // A hang in the bench itself
  initial begin
    #5000000;
    $display("CASE %s %0d ps: FAIL, watchdog at %0t ps", scenario, lead, $time);
    $finish;
  end

endmodule
