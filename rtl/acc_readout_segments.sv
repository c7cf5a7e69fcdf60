// Address, tile and last flag of the buffered lines, kept per run of consecutive lines
//
// Rows of a tile drain in order and take consecutive line addresses, so a row of the same tile as the newest entry
// joins it, and any other row starts a new entry. The oldest entry describes the next line to be read from the
// buffer. A tile number is reused only after its report, by which time its entry has left, so eight entries are
// enough and an entry never mixes two uses of a tile.
module acc_readout_segments
  import acc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       append_valid,
  input  logic [LINE_ADDR_BITS-1:0]  append_addr,
  input  logic [TILE_BITS-1:0]       append_tile,
  input  logic                       append_last,
  input  logic                       append_two,

  input  logic                       line_read,
  output logic [LINE_ADDR_BITS-1:0]  line_addr,
  output logic [TILE_BITS-1:0]       line_tile,
  output logic                       line_last
);

  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = 3;
  localparam int REMAINING_BITS = 7;

  logic [LINE_ADDR_BITS-1:0]  start       [ENTRIES];
  logic [TILE_BITS-1:0]       tile        [ENTRIES];
  logic [REMAINING_BITS-1:0]  remaining_q [ENTRIES];
  logic [ENTRIES-1:0]         last_q;
  logic [INDEX_BITS-1:0]      head_q;
  logic [INDEX_BITS-1:0]      tail_q;
  logic [INDEX_BITS:0]        used_q;
  logic [LINE_COUNT_BITS-1:0] offset_q;

  // Append to the newest entry or start a new one
  logic [INDEX_BITS-1:0]      newest;
  logic                       join_newest;
  logic                       push;
  logic [REMAINING_BITS-1:0]  append_lines;

  assign newest = tail_q - 1'b1;
  assign join_newest = append_valid && used_q != '0 && tile[newest] == append_tile;
  assign push = append_valid && !join_newest;
  assign append_lines = append_two ? 7'd2 : 7'd1;

  // Oldest entry
  logic pop;

  assign line_addr = start[head_q] + LINE_ADDR_BITS'(offset_q);
  assign line_tile = tile[head_q];
  assign line_last = last_q[head_q] && remaining_q[head_q] == 7'd1;
  assign pop = line_read && remaining_q[head_q] == 7'd1 && !(join_newest && newest == head_q);

  // Pointers and counts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
      offset_q <= '0;
      last_q <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        remaining_q[entry] <= '0;
      end
    end else begin
      head_q <= head_q + INDEX_BITS'(pop);
      tail_q <= tail_q + INDEX_BITS'(push);
      used_q <= used_q + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
      if (pop) begin
        offset_q <= '0;
      end else if (line_read) begin
        offset_q <= offset_q + 1'b1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (push && tail_q == INDEX_BITS'(entry)) begin
          remaining_q[entry] <= append_lines;
          last_q[entry] <= append_last;
        end else begin
          remaining_q[entry] <= remaining_q[entry]
                              + ((join_newest && newest == INDEX_BITS'(entry)) ? append_lines : 7'd0)
                              - ((line_read && head_q == INDEX_BITS'(entry)) ? 7'd1 : 7'd0);
          if (join_newest && newest == INDEX_BITS'(entry) && append_last) begin
            last_q[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry payload
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                      entry_clk;
    logic [LINE_ADDR_BITS-1:0] start_q;
    logic [TILE_BITS-1:0]      tile_q;

    acc_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (push && tail_q == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_q <= append_addr;
      tile_q <= append_tile;
    end

    assign start[entry] = start_q;
    assign tile[entry] = tile_q;
  end

  // Checks
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(push && used_q == (INDEX_BITS+1)'(ENTRIES)));
      assert (!(line_read && used_q == '0));
      assert (!(join_newest && last_q[newest]));
    end
  end

endmodule
