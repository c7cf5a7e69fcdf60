--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,6 +22,8 @@
      - ``acc_model``, which tracks every row's state, tile states, the drain order, ERROR and ERROR_INFO and the
        register contents, and ``acc_env``, the common steps of the tests (row queues, register requests, arming,
        waiting for DONE).
+   * - ``acc_round_model.svh``
+     - The lane LFSRs, included into ``acc_model_pkg``, and the rows whose rounding the ports cannot tell.
    * - ``acc_ahb_master.sv``
      - AHB-Lite master with pipelined transfers, IDLE and BUSY cycles, another slave's wait states, and checks of
        the slave's responses and of ``ahb_hrdata``.
@@ -29,6 +31,8 @@
      - The matrix unit, which holds a row until it is taken and puts junk on an idle port, and the fabric sink.
    * - ``kingman_acc_tb.sv``, ``kingman_acc_tb_tests.svh``
      - Clocks, resets, the port monitor, register access rules around resets, and the twelve tests.
+   * - ``kingman_acc_tb_stochastic.svh``
+     - The stochastic rounding steps, which open the ``formats`` run.
 
 The common steps live in a class because Verilator copies a module's tasks into every caller, which made the
 C++ of the bench too large to compile in reasonable time.
@@ -64,6 +68,38 @@
 cycles after the release it may get ERROR with no effect, and from the 7th it must be performed. An access cut
 by a fabric reset may leave its register with the old or the new value only.
 
+Stochastic rounding
+-------------------
+
+The model keeps one set of 16 lane LFSRs, since every bank runs the same sequences. It starts them from the
+reset value after each core reset, loads them from SPARE0 when a SPARE1 write with bit 0 set completes with
+OKAY, and steps them once for each applied row of a tile armed with ROUND set. ``arm_tile`` draws ROUND at
+random, except in ``vectors``, whose file was made with truncation.
+
+The rounding steps run at the start of ``formats``, because sign-off accepts at most twelve runs. Their rows
+have one large lane that carries on every pass after the first, so that each block takes the one-bit right
+shift, and small integers in the other lanes that show the dropped bit in BF16, E4M3 and E5M2. Tiles with ROUND
+set and clear run from the reset sequence, after seed loads, across a reload between two passes of the same
+rows, past a SPARE1 write with bit 0 clear, and after a core reset. Edge rows reach the largest and smallest
+shifted lanes that FP32 inputs allow, 2^(W-1) - 2^(W-26) and its negative, and RECUR and FIRST_NOT_FREE drops
+of ROUND rows must not step the LFSRs. Every line and TILE_ABSMAX is compared exactly.
+
+The ports do not always show where the sequence stands. A seed load may land before or after a ROUND row
+taken from 10 cycles before the write starts until its response. A ROUND row sent while its tile's cancel is
+in flight, or a pass to a row that may already be drained, may or may not have stepped the LFSRs. A SPARE0 or
+SPARE1 write cut by a fabric reset may or may not have been performed. After any of these, and until the next
+clean load or core reset, the model does not compare a row whose result depends on the random bits, nor the
+TILE_ABSMAX of its tile. The summary line on rounding counts those lines and reads.
+
+The rounding steps fail unless at least 200 odd lane sums were rounded up and 200 down, both edge lanes were
+reached, a ROUND row was dropped as RECUR and one as FIRST_NOT_FREE, and no line or TILE_ABSMAX read was
+passed over as unknown. These counts cover the run so far, which is why the steps come before the rest of
+``formats``. They print the lines checked with ROUND set and clear and how many of each differ.
+
+Two parts of the rule are not checked. The clamp of a rounded lane at 2^(W-1) - 1 is never reached, because
+the largest lane after the shift that FP32 inputs allow is 2^(W-1) - 2^(W-26). A seed load and an LFSR step in
+the same cycle cannot be arranged from the ports, so the rule that the load wins is not tested.
+
 Runs
 ----
 
@@ -101,6 +137,7 @@
        alone does not show, since the value is the same. A third pass of lanes 20 to 29 binades below the old
        exponent shows it, because at the old exponent their low bits would be cut at its unit. The run fails
        if the reference model does not renormalize these blocks by W - 1 places after their second pass.
+       In the final design the run opens with the stochastic rounding steps described above.
    * - ``vectors``
      - Replays ``tests/cases/numerics.memh``. Lines and TILE_ABSMAX are compared with the file and with the
        bench's model, and the two models are compared with each other lane by lane.
--- a/tb/acc_model_pkg.sv
+++ b/tb/acc_model_pkg.sv
@@ -3,6 +3,8 @@
   import acc_pkg::*;
   import acc_ref_pkg::*;
 
+`include "acc_round_model.svh"
+
   typedef struct packed {
     logic [6:0] row;
     logic [4:0] kinds;
@@ -33,6 +35,7 @@
     int tile_count [TILES];
     int tile_format [TILES];
     int tile_scale [TILES];
+    bit tile_round [TILES];
     logic [25:0] tile_line_base [TILES];
     bit tile_cancel_window [TILES];
     int tile_next_row [TILES];
@@ -49,6 +52,7 @@
     logic [31:0] tile_absmax_reg [TILES];
     int drain_queue [$];
     int offered_tile;
+    acc_round_model rounding = new();
 
     // Registers
     logic [11:0] shadow_addresses [$] = '{REG_CONTROL, REG_SPARE0, REG_SPARE1,
@@ -111,6 +115,7 @@
       end
       drain_queue.delete();
       offered_tile = -1;
+      rounding.reset();
       shadow.delete();
       alternative.delete();
       foreach (shadow_addresses[i]) shadow[shadow_addresses[i]] = 0;
@@ -208,13 +213,14 @@
 
       if (kinds[0]) begin
         rows_applied++;
-        row_value[row] = row_update(row_value[row], first, data);
+        row_value[row] = rounding.update(cycle, row, row_value[row], first, data, tile_round[t], kinds == 5'b00001);
         row_applied[row] = cycle;
         if (kinds != 5'b00001) row_maybe[row] = 1;
         if (last) begin
           row_state[row] = ROW_IS_CLOSED;
           row_closed[row] = cycle;
           tile_absmax[t] = absmax_fold(tile_absmax[t], row_value[row]);
+          rounding.fold(t, row);
         end else
           row_state[row] = ROW_IS_ACCUM;
       end
@@ -297,6 +303,7 @@
       expected_address = tile_line_base[head] + 26'(offset * per_row + line);
       expected_last = (offset == tile_count[head] - 1) && (line == per_row - 1);
       expected = row_line(row_value[row], tile_format[head], tile_scale[head], line);
+      expected = rounding.line(row, tile_round[head], expected, data);
       check(address == expected_address, $sformatf("tile %0d row %0d line %0d: fab_addr 0x%07h, expected 0x%07h",
                                                    head, row, line, address, expected_address));
       check(last == expected_last, $sformatf("tile %0d row %0d line %0d: fab_last %0d, expected %0d", head, row, line,
@@ -382,6 +389,8 @@
       tile_count[t] = int'(rows[15:8]);
       tile_format[t] = int'(format[1:0]);
       tile_scale[t] = int'($signed(format[15:8]));
+      tile_round[t] = format[16];
+      rounding.arm(t);
       tile_line_base[t] = shadow[tile_reg(t, TILE_LINE_BASE)][25:0];
       tile_cancel_window[t] = 0;
       tile_next_row[t] = 0;
@@ -483,6 +492,7 @@
       if (shadow.exists(address)) begin
         shadow[address] = data & writable_mask(address);
         alternative.delete(address);
+        if (address == REG_SPARE1 && data[0]) rounding.load(shadow[REG_SPARE0], !alternative.exists(REG_SPARE0));
       end else if (address >= REG_TILE && int'(address[4:0]) == TILE_CONTROL) begin
         if (data[0] && !data[1]) begin
           if (tile_state[t] == STATE_CANCELLING) retire(t);
@@ -494,6 +504,7 @@
     // A write whose outcome is not known (its fabric side was reset): reads may show either value
     function void write_maybe(logic [11:0] address, logic [31:0] data);
       if (shadow.exists(address)) alternative[address] = data & writable_mask(address);
+      if (address == REG_SPARE1 && data[0]) rounding.load_maybe();
     endfunction
 
     // Clearing ERROR while rows may raise errors: the performed cycle is not seen at the ports
@@ -631,10 +642,12 @@
               if (tile_state[t] != STATE_ARMED && tile_state[t] != STATE_CANCELLING || !tile_all_lines_taken(t))
                 check(value == tile_lines_reg[t], $sformatf("TILE_LINES of tile %0d reads %0d, expected %0d (state %0d)",
                                                             t, value, tile_lines_reg[t], tile_state[t]));
-            TILE_ABSMAX:
+            TILE_ABSMAX: begin
+              if (tile_state[t] == STATE_DONE) tile_absmax_reg[t] = rounding.absmax(t, value, tile_absmax_reg[t]);
               if (tile_state[t] != STATE_ARMED && tile_state[t] != STATE_CANCELLING || !tile_all_lines_taken(t))
                 check(value == tile_absmax_reg[t], $sformatf("TILE_ABSMAX of tile %0d reads 0x%08h, expected 0x%08h",
                                                              t, value, tile_absmax_reg[t]));
+            end
             default: fail($sformatf("bench: read of 0x%03h has no model", address));
           endcase
         end
@@ -810,9 +823,13 @@
       read_reg(address, data);
     endtask
 
-    task arm_tile(int t, int base, int count, int format, int scale, logic [25:0] line_base, bit expect_armed = 1);
+    // ROUND is drawn at random unless round is 0 or 1
+    task arm_tile(int t, int base, int count, int format, int scale, logic [25:0] line_base, bit expect_armed = 1,
+                  int round = -1);
+      bit round_bit = 1'(round);
       write_reg(tile_reg(t, TILE_ROWS), {16'h0, 8'(count), 1'b0, 7'(base)});
-      write_reg(tile_reg(t, TILE_FORMAT), {15'h0, 1'($urandom), 8'(scale), 6'h0, 2'(format)});
+      if (round < 0) round_bit = 1'($urandom);
+      write_reg(tile_reg(t, TILE_FORMAT), {15'h0, round_bit, 8'(scale), 6'h0, 2'(format)});
       write_reg(tile_reg(t, TILE_LINE_BASE), {6'h0, line_base});
       write_reg(tile_reg(t, TILE_CONTROL), 32'h1);
       if (expect_armed) check(model.tile_state[t] == STATE_ARMED, $sformatf("tile %0d was not armed", t));
--- a/tb/acc_ref_pkg.sv
+++ b/tb/acc_ref_pkg.sv
@@ -113,7 +113,36 @@
     return width - 1 - bit_length(magnitude);
   endfunction
 
-  function automatic block_t block_update(block_t stored, bit first, logic [16*32-1:0] data);
+  // Stochastic rounding of the one-bit right shift
+  localparam logic [31:0] LFSR_MASK = 32'h80200003;
+  localparam logic [31:0] SEED_STRIDE = 32'h9E3779B9;
+
+  typedef logic [LANES-1:0][31:0] lfsr_t;
+
+  function automatic logic [31:0] lfsr_step(logic [31:0] state);
+    return (state >> 1) ^ (state[0] ? LFSR_MASK : 32'h0);
+  endfunction
+
+  // Lane i loads (seed XOR K(i)) OR 1, and a core reset leaves the value of seed 0
+  function automatic lfsr_t lfsr_seeded(logic [31:0] seed);
+    lfsr_t state;
+    for (int i = 0; i < LANES; i++) state[i] = (seed ^ 32'((i + 1) * SEED_STRIDE)) | 32'h1;
+    return state;
+  endfunction
+
+  function automatic lfsr_t lfsr_advance(lfsr_t state);
+    for (int i = 0; i < LANES; i++) state[i] = lfsr_step(state[i]);
+    return state;
+  endfunction
+
+  function automatic longint round_shift(longint sum, bit random);
+    longint top = (longint'(1) << (W - 1)) - 1;
+    longint shifted = (sum >>> 1) + ((random && sum[0]) ? 1 : 0);
+    return (shifted > top) ? top : shifted;
+  endfunction
+
+  function automatic block_t block_update(block_t stored, bit first, logic [16*32-1:0] data, bit round = 0,
+                                          logic [LANES-1:0] random = '0);
     block_t result;
     int incoming_exp = EXP_MIN;
     int stored_exp;
@@ -174,7 +203,7 @@
       for (int i = 0; i < LANES; i++) result.mant[i] = '0;
     end else if (smallest == 0 && exp_max < EXP_MAX) begin
       result.exponent = exp_max + 1;
-      for (int i = 0; i < LANES; i++) result.mant[i] = W'(sum[i] >>> 1);
+      for (int i = 0; i < LANES; i++) result.mant[i] = W'(round_shift(sum[i], round && random[i]));
     end else if (smallest == 0) begin
       longint top = (longint'(1) << (W - 1)) - 1;
       result.exponent = EXP_MAX;
@@ -202,9 +231,13 @@
     return result;
   endfunction
 
-  function automatic row_value_t row_update(row_value_t stored, bit first, logic [ROW_DATA_BITS-1:0] data);
+  // Every bank rounds with the same lane bits, because the four banks run the same sequences
+  function automatic row_value_t row_update(row_value_t stored, bit first, logic [ROW_DATA_BITS-1:0] data,
+                                            bit round = 0, lfsr_t state = '0);
     row_value_t result;
-    for (int k = 0; k < BANKS; k++) result[k] = block_update(stored[k], first, data[512*k+:512]);
+    logic [LANES-1:0] random;
+    for (int i = 0; i < LANES; i++) random[i] = state[i][0];
+    for (int k = 0; k < BANKS; k++) result[k] = block_update(stored[k], first, data[512*k+:512], round, random);
     return result;
   endfunction
 
--- a/tb/acc_round_model.svh
+++ b/tb/acc_round_model.svh
@@ -0,0 +1,126 @@
+// Lane LFSRs of the model, and the rows whose rounding the ports cannot tell
+
+class acc_round_model;
+  lfsr_t state;
+  bit known;
+  bit row_loose [ROWS];
+  bit tile_loose [TILES];
+  longint load_start;
+  longint last_round;
+  longint recent_cycle [$];
+  int recent_row [$];
+
+  // Counts for the summary
+  int unsigned round_updates = 0;
+  int unsigned loads = 0;
+  int unsigned lanes_up = 0;
+  int unsigned lanes_down = 0;
+  longint largest = 0;
+  longint smallest = 0;
+  int unsigned lines_checked [2] = '{0, 0};
+  int unsigned lines_differ [2] = '{0, 0};
+  int unsigned lines_unknown = 0;
+  int unsigned absmax_unknown = 0;
+
+  function new();
+    reset();
+  endfunction
+
+  function void reset();
+    state = lfsr_seeded(0);
+    known = 1;
+    foreach (row_loose[r]) row_loose[r] = 0;
+    foreach (tile_loose[t]) tile_loose[t] = 0;
+    load_start = -100;
+    last_round = -100;
+    recent_cycle.delete();
+    recent_row.delete();
+  endfunction
+
+  // An update written with ROUND set steps every lane, whatever its renormalization
+  function row_value_t update(longint cycle, int row, row_value_t stored, bit first,
+                              logic [ROW_DATA_BITS-1:0] data, bit round, bit certain);
+    row_value_t result;
+    row_value_t down;
+    row_value_t up;
+    if (!round) return row_update(stored, first, data);
+    round_updates++;
+    last_round = cycle;
+    if (first) row_loose[row] = 0;
+    result = row_update(stored, first, data, 1, state);
+    down = row_update(stored, first, data);
+    up = row_update(stored, first, data, 1, '1);
+
+    if (up != down) begin
+      for (int k = 0; k < BANKS; k++)
+        for (int i = 0; i < LANES; i++)
+          if (up[k].mant[i] != down[k].mant[i]) begin
+            longint lane = sign_extend(result[k].mant[i]);
+            if (result[k].mant[i] == up[k].mant[i]) lanes_up++;
+            else lanes_down++;
+            if (lane > largest) largest = lane;
+            if (lane < smallest) smallest = lane;
+          end
+      if (!known) row_loose[row] = 1;
+      recent_cycle.push_back(cycle);
+      recent_row.push_back(row);
+    end
+    while (recent_cycle.size() > 0 && recent_cycle[0] < cycle - 64) begin
+      void'(recent_cycle.pop_front());
+      void'(recent_row.pop_front());
+    end
+
+    if (known) state = lfsr_advance(state);
+    // A row that may have been dropped leaves the number of steps open
+    if (!certain) known = 0;
+    return result;
+  endfunction
+
+  function void load_begin(longint cycle);
+    load_start = cycle;
+  endfunction
+
+  // The write is performed somewhere between its start and its response, and a row steps the LFSRs up to
+  // eight cycles after it was taken, so rows in that window may have used either sequence.
+  function void load(logic [31:0] seed, bit seed_known);
+    loads++;
+    if (last_round >= load_start - 10) begin
+      known = 0;
+      foreach (recent_cycle[i]) if (recent_cycle[i] >= load_start - 10) row_loose[recent_row[i]] = 1;
+    end else begin
+      state = lfsr_seeded(seed);
+      known = seed_known;
+    end
+  endfunction
+
+  function void load_maybe();
+    known = 0;
+    foreach (recent_cycle[i]) if (recent_cycle[i] >= load_start - 10) row_loose[recent_row[i]] = 1;
+  endfunction
+
+  function void fold(int t, int row);
+    if (row_loose[row]) tile_loose[t] = 1;
+  endfunction
+
+  function void arm(int t);
+    tile_loose[t] = 0;
+  endfunction
+
+  // A row rounded while the sequence was unknown is let through and counted
+  function logic [LINE_BITS-1:0] line(int row, bit round, logic [LINE_BITS-1:0] expected,
+                                      logic [LINE_BITS-1:0] data);
+    if (row_loose[row]) begin
+      lines_unknown++;
+      return data;
+    end
+    lines_checked[round]++;
+    if (data !== expected) lines_differ[round]++;
+    return expected;
+  endfunction
+
+  function logic [31:0] absmax(int t, logic [31:0] value, logic [31:0] expected);
+    if (!tile_loose[t]) return expected;
+    absmax_unknown++;
+    return value;
+  endfunction
+endclass
--- a/tb/kingman_acc_tb.sv
+++ b/tb/kingman_acc_tb.sv
@@ -401,6 +401,7 @@
     access.cancel = access.cancel && trans[1];
     if (access.cancel) model.cancel_begin(access.tile);
     if (access.clear && access.expected == EXPECT_OKAY) model.clear_begin(wdata[3:0]);
+    if (write && trans[1] && size == 3'd2 && address == REG_SPARE1 && wdata[0]) model.rounding.load_begin(core_cycle);
     access.id = ahb.submit(write, address, wdata, size, trans, not_before);
     if (trace_ahb)
       $display("[%0.3f ns] ahb submit %0d %s 0x%03h at edge %0d (queue %0d, address phase %0d, data phase %0d, release E1 %0d)",
@@ -546,6 +547,7 @@
   endtask
 
 `include "kingman_acc_tb_tests.svh"
+`include "kingman_acc_tb_stochastic.svh"
 
   // Run
   initial begin
@@ -630,6 +632,9 @@
              lines_taken, model.tiles_done, model.tiles_cancelled);
     $display("summary: AHB transfers %0d (%0d ERROR), longest wait %0d cycles, reads checked %0d, writes %0d",
              ahb.transfers, ahb.errors_seen, ahb.longest_wait, model.reads_checked, model.writes_checked);
+    $display("summary: ROUND updates %0d, seed loads %0d, odd sums rounded up %0d and down %0d, lines %0d and TILE_ABSMAX reads %0d with rounding unknown",
+             model.rounding.round_updates, model.rounding.loads, model.rounding.lanes_up, model.rounding.lanes_down,
+             model.rounding.lines_unknown, model.rounding.absmax_unknown);
     $display("summary: %0d checks, %0d failed, %0d core cycles", check_count, fail_count, core_cycle);
     if (fail_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d checks failed; first: %s", fail_count, first_failure);
--- a/tb/kingman_acc_tb_stochastic.svh
+++ b/tb/kingman_acc_tb_stochastic.svh
@@ -0,0 +1,185 @@
+// Stochastic rounding steps of the formats run, included into the bench module
+
+  int carry_passes [ROWS];
+  int carry_exponent [ROWS];
+  int carry_small [ROWS];
+  bit carry_edge [ROWS];
+  int carry_slot = 0;
+  int carry_last [ROWS];
+
+  // Each block has one large lane at the stored exponent, which carries on every pass after the first and so
+  // forces the one-bit right shift. The other lanes are small integers in units of the block's last place, so
+  // their dropped bit shows in BF16 and, with the tile's scale, in FP8.
+  //
+  // An edge row instead holds lane A at 2^(W-25) - 1 and lane B at the negative limit of an FP32 input. The
+  // second pass brings A to 2^(W-1) - 1 without a shift, and the third shifts A and B from the largest sums
+  // that FP32 inputs can reach.
+  function automatic logic [ROW_DATA_BITS-1:0] carry_pass(int row, int pass);
+    logic [ROW_DATA_BITS-1:0] data;
+    int unit = (1 << (W - 25)) - 1;
+    int exponent = carry_exponent[row] + ((pass == 0) ? 0 : pass - 1);
+    if (carry_edge[row]) exponent = carry_exponent[row] + ((pass <= 2) ? 0 : pass - 2);
+    for (int k = 0; k < BANKS; k++)
+      for (int i = 0; i < LANES; i++) begin
+        int big = (5 * row + 3 * k) % LANES;
+        int spread = int'($urandom_range(2 * carry_small[row])) - carry_small[row];
+        int fraction = ($urandom_range(3) == 0) ? 23'h7FFFFF : int'($urandom_range(23'h7FFFFF, 1));
+        bit negative = ((row + k) % 3 == 0);
+        int magnitude = (spread < 0) ? -spread : spread;
+        logic [31:0] lane = (spread == 0) ? 32'h0 : fp32_of(spread < 0, magnitude, exponent - (W - 2));
+        if (carry_edge[row] && i == big) begin
+          if (pass == 0) lane = fp32_of(0, unit, exponent - (W - 2));
+          else lane = fp32(0, exponent, (pass <= 2) ? 23'h7FFFFF : fraction);
+        end else if (carry_edge[row] && i == (big + 1) % LANES) begin
+          if (pass == 1) lane = fp32_of(1, unit, exponent - (W - 2));
+          else lane = fp32(1, exponent, (pass <= 2) ? 23'h7FFFFF : fraction);
+        end else if (!carry_edge[row] && i == big)
+          lane = fp32(negative, exponent, fraction);
+        data[512*k+32*i+:32] = lane;
+      end
+    return data;
+  endfunction
+
+  // FP8 tiles take one pass count, so that a scale brings the small lanes to integers
+  task automatic carry_tile(int t, int base, int count, int format, bit round, int fewest, int most, int spread,
+                            bit extreme = 0);
+    int exponent = int'($urandom_range(8));
+    int scale = 0;
+    for (int r = base; r < base + count; r++) begin
+      carry_passes[r] = int'($urandom_range(most, fewest));
+      carry_exponent[r] = exponent;
+      carry_small[r] = spread;
+      carry_edge[r] = extreme;
+      carry_last[r] = -3;
+    end
+    if (format != FORMAT_BF16) scale = (W - 2) - (exponent + most - 1 - int'(extreme));
+    env.arm_tile(t, base, count, format, scale, 26'($urandom), 1, round);
+  endtask
+
+  // Passes go round the tiles' rows, with bubbles where a row would come back within three slots. A pass that
+  // is not the last may be sent twice in a row, and the copy is dropped as RECUR.
+  task automatic carry_stream(int tiles [$], int from_pass, int to_pass, bit drops = 0);
+    for (int p = from_pass; p < to_pass; p++)
+      foreach (tiles[n])
+        for (int r = model.tile_base[tiles[n]]; r < model.tile_base[tiles[n]] + model.tile_count[tiles[n]]; r++)
+          if (p < carry_passes[r]) begin
+            int gap = carry_slot - carry_last[r];
+            if (gap < 3) begin
+              feed_bubbles(3 - gap);
+              carry_slot += 3 - gap;
+            end
+            feed(r, p == 0, p == carry_passes[r] - 1, carry_pass(r, p));
+            carry_last[r] = carry_slot;
+            carry_slot++;
+            if (drops && p < carry_passes[r] - 1 && $urandom_range(4) == 0) begin
+              feed(r, 0, 0, random_row());
+              carry_slot++;
+            end
+          end
+  endtask
+
+  task automatic carry_done(int tiles [$]);
+    foreach (tiles[n]) wait_tile_done(tiles[n]);
+  endtask
+
+  task automatic seed_load(logic [31:0] seed, logic [31:0] spare1 = 32'h1);
+    settle();
+    write_reg(REG_SPARE0, seed);
+    write_reg(REG_SPARE1, spare1);
+    check(model.rounding.known, "bench: a seed load was not clear of rows in flight");
+    peek(REG_SPARE0);
+    peek(REG_SPARE1);
+  endtask
+
+  task automatic stochastic_rounding();
+    int all [$] = '{0, 1, 2, 3, 4, 5};
+    int reload [$] = '{0, 2, 4};
+    int pair [$] = '{0, 1};
+    int again [$] = '{0, 4};
+    int single [$] = '{0};
+    int after [$] = '{0, 1, 4};
+    longint top = (longint'(1) << (W - 1)) - (longint'(1) << (W - 25));
+    env.sink_mode = SINK_RANDOM;
+    env.sink_percent = 75;
+
+    step("rounding rule and LFSR against worked values");
+    check(round_shift((longint'(1) << 27) + 3, 1) == (longint'(1) << 26) + 2 &&
+          round_shift((longint'(1) << 27) + 3, 0) == (longint'(1) << 26) + 1, "model self-check: 2^27 + 3 shifted");
+    check(round_shift(-5, 1) == -2 && round_shift(-5, 0) == -3, "model self-check: -5 shifted");
+    check(lfsr_step(32'h1) == 32'h80200003 && lfsr_step(32'h80200003) == 32'hC0300002,
+          "model self-check: LFSR steps");
+    check(lfsr_seeded(0)[0] == 32'h9E3779B9 && lfsr_seeded(0)[1] == 32'h3C6EF373 &&
+          lfsr_seeded(32'hFFFFFFFF)[0] == 32'h61C88647, "model self-check: lane seeds");
+
+    step("reset sequence: ROUND set and clear in BF16, no seed written");
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 2, 5, 100);
+    carry_tile(1, 12, 8, FORMAT_BF16, 0, 2, 5, 100);
+    carry_stream(pair, 0, 5);
+    carry_done(pair);
+
+    step("seed load, every format, edge rows, RECUR copies that must not step");
+    seed_load($urandom);
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 2, 5, 100);
+    carry_tile(1, 12, 8, FORMAT_BF16, 0, 2, 5, 100);
+    carry_tile(2, 20, 8, FORMAT_E4M3, 1, 3, 3, 7);
+    carry_tile(3, 28, 6, FORMAT_E5M2, 1, 2, 2, 5);
+    carry_tile(4, 34, 8, FORMAT_BF16, 1, 3, 5, 100, 1);
+    carry_tile(5, 42, 6, FORMAT_E4M3, 0, 3, 3, 7);
+    carry_stream(all, 0, 5, 1);
+    carry_done(all);
+
+    step("seed reload between passes, a SPARE1 write with bit 0 clear, a first pass to an open row");
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 5, 6, 100);
+    carry_tile(2, 20, 8, FORMAT_E4M3, 1, 6, 6, 7);
+    carry_tile(4, 34, 8, FORMAT_BF16, 1, 5, 6, 100, 1);
+    carry_stream(reload, 0, 2);
+    seed_load($urandom, 32'h3);
+    carry_stream(reload, 2, 3);
+    settle();
+    write_reg(REG_SPARE1, 32'hFFFFFFFE);
+    feed_bubbles(3);
+    feed(3, 1, 0, random_row());
+    feed_bubbles(3);
+    carry_stream(reload, 3, 4);
+    seed_load(32'h0, 32'h1);
+    carry_stream(reload, 4, 6);
+    carry_done(reload);
+
+    step("the same seed loaded again repeats the sequence");
+    seed_load(32'h5EED0001);
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 2, 4, 100);
+    carry_tile(4, 34, 8, FORMAT_BF16, 1, 3, 3, 100, 1);
+    carry_stream(again, 0, 4);
+    carry_done(again);
+    seed_load(32'h5EED0001);
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 2, 4, 100);
+    carry_stream(single, 0, 4);
+    carry_done(single);
+
+    step("a core reset restores the reset sequence");
+    settle();
+    core_reset_pulse();
+    fabric_cycles(8);
+    peek(REG_SPARE0);
+    peek(REG_SPARE1);
+    carry_tile(0, 0, 12, FORMAT_BF16, 1, 2, 5, 100);
+    carry_tile(1, 12, 8, FORMAT_BF16, 0, 2, 5, 100);
+    carry_tile(4, 34, 8, FORMAT_BF16, 1, 3, 4, 100, 1);
+    carry_stream(after, 0, 5, 1);
+    carry_done(after);
+    settle();
+    check_errors_clear_all();
+
+    check(model.rounding.lines_unknown == 0 && model.rounding.absmax_unknown == 0,
+          "bench: some results of the rounding steps could not be predicted");
+    check(model.rounding.lanes_up >= 200 && model.rounding.lanes_down >= 200,
+          $sformatf("too few odd sums: %0d rounded up, %0d down", model.rounding.lanes_up, model.rounding.lanes_down));
+    check(model.rounding.largest >= top && model.rounding.smallest <= -top,
+          $sformatf("shifted lanes reached only %0d to %0d", model.rounding.smallest, model.rounding.largest));
+    check(model.rows_dropped[KIND_RECUR] > 0 && model.rows_dropped[KIND_FIRST_NOT_FREE] > 0,
+          "no ROUND row was dropped");
+    $display("stochastic: lines with ROUND set %0d (%0d differ), with ROUND clear %0d (%0d differ)",
+             model.rounding.lines_checked[1], model.rounding.lines_differ[1], model.rounding.lines_checked[0],
+             model.rounding.lines_differ[0]);
+    $display("stochastic: shifted lanes from %0d to %0d", model.rounding.smallest, model.rounding.largest);
+  endtask
--- a/tb/kingman_acc_tb_tests.svh
+++ b/tb/kingman_acc_tb_tests.svh
@@ -382,6 +382,10 @@
   // Formats
 
   task automatic test_formats();
+    // The rounding steps go first because their closing checks count over the whole run so far
+    stochastic_rounding();
+
+    step("every format: ties, signed zeros, saturation, specials, denormals and exponent extremes");
     env.sink_mode = SINK_RANDOM;
     env.sink_percent = 75;
     for (int format = 0; format < 3; format++) begin
@@ -577,7 +581,8 @@
           vector_hook = 0;
           return;
         end
-        arm_tile(t, 16 * t, rows[t], format[t], scale[t], 26'($urandom));
+        // the file was made with truncation, so ROUND stays clear
+        env.arm_tile(t, 16 * t, rows[t], format[t], scale[t], 26'($urandom), 1, 0);
         for (int r = 0; r < rows[t]; r++)
           for (int l = 0; l < per_row; l++) begin
             file_line_t line;
