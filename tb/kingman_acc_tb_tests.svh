// Test programs of kingman_acc_tb, included into the bench module

  // Known answers of the reference model, worked by hand from the specification for W = 32 and moved to W
  function automatic logic [W-1:0] at_width(logic [31:0] mantissa);
    return (W <= 32) ? W'($signed(mantissa) >>> (32 - W)) : W'($signed(mantissa)) << (W - 32);
  endfunction

  task automatic model_self_check();
    block_t blk;
    logic [511:0] data;
    block_t zero = '0;
    for (int i = 0; i < 16; i++) data[32*i+:32] = (i == 0) ? 32'hBF800000 : 32'h3E800000;
    blk = block_update(zero, 1, data);
    check(blk.exponent == -1 && blk.mant[0] == at_width(32'h80000000) && blk.mant[1] == at_width(32'h20000000),
          $sformatf("model self-check: worked example gives E %0d lane0 0x%0h lane1 0x%0h", blk.exponent,
                    blk.mant[0], blk.mant[1]));
    check(convert_lane(0, 0, at_width(32'h80000000), -1, 0) == 16'hBF80, "model self-check: BF16 -1.0");
    check(convert_lane(0, 0, at_width(32'h20000000), -1, 0) == 16'h3E80, "model self-check: BF16 0.25");
    check(convert_lane(1, 0, at_width(32'h80000000), -1, 0) == 16'h00B8, "model self-check: E4M3 -1.0");
    check(convert_lane(2, 0, at_width(32'h20000000), -1, 0) == 16'h0034, "model self-check: E5M2 0.25");
    check(convert_lane(1, 0, at_width(32'h44000000), 0, 0) == 16'h0038, "model self-check: E4M3 tie 1.0625");
    check(convert_lane(1, 0, at_width(32'h4C000000), 0, 0) == 16'h003A, "model self-check: E4M3 tie 1.1875");
    check(convert_lane(1, 8, at_width(32'h74000000), 0, 0) == 16'h007E, "model self-check: E4M3 tie 464");
    check(convert_lane(1, 8, at_width(32'h75800000), 0, 0) == 16'h007E, "model self-check: E4M3 470 saturates");
    check(convert_lane(1, 8, at_width(32'h8A000000), 1, 0) == 16'h00FE, "model self-check: E4M3 -1000 saturates");
    check(convert_lane(2, -16, at_width(32'h40000000), 0, 0) == 16'h0001, "model self-check: E5M2 2^-16");
    check(convert_lane(2, -17, at_width(32'h40000000), 0, 0) == 16'h0000, "model self-check: E5M2 2^-17 to +0");
    check(convert_lane(2, -17, at_width(32'hC0000000), 0, 0) == 16'h0080, "model self-check: E5M2 -2^-17 to -0");
    check(convert_lane(2, -17, at_width(32'h60000000), 1, 0) == 16'h0002, "model self-check: E5M2 3*2^-17 tie");
    check(convert_lane(0, 0, at_width(32'h40400000), 0, 0) == 16'h3F80, "model self-check: BF16 tie 1+2^-8");
    check(convert_lane(0, 0, at_width(32'h40C00000), 0, 0) == 16'h3F82, "model self-check: BF16 tie 1+3*2^-8");
    check(convert_lane(0, 0, at_width(32'h7FFFFFFF), 200, 0) == 16'h7F7F, "model self-check: BF16 saturates");
    check(convert_lane(1, 0, '0, 0, SPECIAL_POS_INF) == 16'h007F, "model self-check: E4M3 infinity");
    check(convert_lane(2, 0, '0, 0, SPECIAL_NEG_INF) == 16'h00FC, "model self-check: E5M2 -infinity");
    check(lane_magnitude_fp32(at_width(32'h40000000), 0) == 32'h3F800000, "model self-check: FP32 1.0");
    check(lane_magnitude_fp32(at_width(32'h40000000), -127) == 32'h0, "model self-check: FP32 flush");
  endtask

  // Workload

  longint mix_work = 0;
  longint mix_cost = 0;
  string mix_text = "";
  int round_count [16];
  int round_base [16][4];
  int round_size [16][4];
  int round_passes [16][4];
  int round_format [16][4];
  int round_tile [16][4];
  bit round_armed [16];

  function automatic void mix_add(int count, int passes);
    mix_work += count * passes;
    mix_cost += count * ((passes + 1 > 4) ? passes + 1 : 4);
    mix_text = {mix_text, $sformatf(" %0dx%0d", count, passes)};
  endfunction

  // Four quarters of the rows take turns, two tiles each, so a quarter has three rounds to drain and re-arm.
  // The first round takes the quarter that the window leaves free.
  task automatic prepare_rounds(int rounds);
    for (int k = 0; k < rounds; k++) begin
      if (k < 4) begin
        int quarter = (k + 3) % 4;
        for (int t = 0; t < 4; t++)
          if (model.tile_state[t] == STATE_ARMED && model.tile_base[t] < 32 * (quarter + 1) &&
              model.tile_base[t] + model.tile_count[t] > 32 * quarter)
            wait_tile_done(t);
        for (int i = 0; i < round_count[k]; i++) wait_tile_done(round_tile[k][i]);
      end else
        for (int i = 0; i < round_count[k-4]; i++) wait_tile_done(round_tile[k-4][i], 20000, k % 3 == 0);
      for (int i = 0; i < round_count[k]; i++)
        arm_tile(round_tile[k][i], round_base[k][i], round_size[k][i], round_format[k][i],
                 int'($urandom_range(8)) - 4, 26'($urandom));
      round_armed[k] = 1;
      // an arm clears the results of the tile's last use
      if (k >= 4 && k % 4 == 1)
        for (int i = 0; i < round_count[k]; i++) begin
          peek(tile_reg(round_tile[k][i], TILE_LINES));
          peek(tile_reg(round_tile[k][i], TILE_ABSMAX));
        end
    end
  endtask

  task automatic stream_rounds(int rounds);
    for (int k = 0; k < rounds; k++) begin
      while (!round_armed[k]) @(posedge core_clk);
      for (int i = 0; i < round_count[k]; i++)
        stream_tile(round_base[k][i], round_size[k][i], round_passes[k][i]);
    end
  endtask

  task automatic test_workload();
    int sizes [4] = '{3, 3, 64, 26};
    int passes [4] = '{300, 50, 12, 11};
    int formats [4] = '{0, 1, 2, 0};
    int bases [4];
    int base = 0;
    int rounds = 12;
    int choices [8] = '{1, 2, 3, 4, 6, 8, 12, 16};
    real window_figure;
    real workload_figure;
    real bound;
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 90;

    step("rounds after the window: four quarters of the rows take turns");
    for (int k = 0; k < rounds; k++) begin
      int quarter = (k + 3) % 4;
      int first_size = (k % 3 == 0) ? 3 : 3 + int'($urandom_range(26));
      round_count[k] = 2;
      round_size[k][0] = first_size;
      round_size[k][1] = 32 - first_size;
      for (int i = 0; i < 2; i++) begin
        round_tile[k][i] = 2 * quarter + i;
        round_base[k][i] = 32 * quarter + ((i == 0) ? 0 : first_size);
        round_passes[k][i] = choices[$urandom_range(7)];
        round_format[k][i] = int'($urandom_range(2));
      end
      round_armed[k] = 0;
    end
    // the first round covers the drain of the window's tiles
    round_passes[0][0] = 8;
    round_passes[0][1] = 12;

    step("window tiles");
    base = 0;
    for (int t = 0; t < 4; t++) begin
      bases[t] = base;
      base += sizes[t];
      arm_tile(t, bases[t], sizes[t], formats[t], t - 1, 26'($urandom));
      mix_add(sizes[t], passes[t]);
      window_target += sizes[t] * (passes[t] - 1);
    end
    for (int k = 0; k < rounds; k++)
      for (int i = 0; i < round_count[k]; i++) mix_add(round_size[k][i], round_passes[k][i]);
    core_cycles(10);

    step("accumulate window: every pass but the last, so no drain is pending");
    fork
      prepare_rounds(rounds);
    join_none
    workload_open = 1;
    window_open = 1;
    for (int t = 0; t < 4; t++)
      for (int p = 0; p < passes[t] - 1; p++)
        for (int r = 0; r < sizes[t]; r++) feed(bases[t] + r, p == 0, 0, random_row());
    for (int t = 0; t < 4; t++)
      for (int r = 0; r < sizes[t]; r++) feed(bases[t] + r, 0, 1, random_row());

    stream_rounds(rounds);
    settle(4);
    workload_open = 0;
    for (int t = 0; t < TILES; t++) wait_tile_done(t);
    wait_all_drained();

    check(window_rows == window_target && window_rows >= 2000,
          $sformatf("accumulate window took %0d of %0d rows", window_rows, window_target));
    window_figure = 64.0 * window_rows / real'(window_last - window_first + 1);
    workload_figure = 64.0 * workload_rows / real'(workload_last - workload_first + 1);
    bound = 64.0 * mix_work / real'(mix_cost);
    $display("workload: accumulate window of %0d rows in %0d cycles (%0d stalls, %0d idle cycles)", window_rows,
             window_last - window_first + 1, window_stalls, window_gaps);
    $display("workload: %0d rows from cycle %0d to %0d; tiles (rows x passes):%s", workload_rows, workload_first,
             workload_last, mix_text);
    $display("workload: of the cycles after the first row, %0d had mxu_row_ready low with a row offered (drain slots) and %0d had no row to offer (the bench waiting for tiles to drain and re-arm)",
             workload_stalls, workload_idle);
    $display("workload: expected bound 64*min(P/(P+1), P/4) over the tile mix = %0.3f", bound);
    $display("FIGURE accum_per_cycle %0.3f", window_figure);
    $display("FIGURE workload_accum_per_cycle %0.3f", workload_figure);
    $display("FIGURE workload_bound_accum_per_cycle %0.3f", bound);
    check_errors_clear_all();
  endtask

  // Recurrence

  // Random order of passes that reaches every distance; distances 1 and 2 are extra passes meant to be dropped
  task automatic random_schedule(int base, int count, int max_passes);
    int left [16];
    bit started [16];
    int applied [16];
    int step = 0;
    bit any = 1;
    for (int i = 0; i < count; i++) begin
      left[i] = 1 + int'($urandom_range(max_passes - 1));
      started[i] = 0;
      applied[i] = -100;
    end
    while (any) begin
      int roll = int'($urandom_range(99));
      int target = (roll < 10) ? 1 : (roll < 20) ? 2 : (roll < 45) ? 3 : (roll < 65) ? 4 : (roll < 80) ? 5 : 0;
      int offset = int'($urandom_range(count - 1));
      int pick = -1;
      bit extra = 0;
      for (int j = 0; j < count && pick < 0; j++) begin
        int i = (offset + j) % count;
        if (target == 1 || target == 2) begin
          if (started[i] && left[i] > 1 && step - applied[i] == target) begin
            pick = i;
            extra = 1;
          end
        end else if (target > 0) begin
          if (left[i] > 0 && started[i] && step - applied[i] == target) pick = i;
        end else if (left[i] > 0 && (!started[i] || step - applied[i] >= 3)) pick = i;
      end
      if (pick < 0)
        for (int j = 0; j < count && pick < 0; j++) begin
          int i = (offset + j) % count;
          if (left[i] > 0 && (!started[i] || step - applied[i] >= 3)) pick = i;
        end
      if (pick < 0) feed_bubbles(1);
      else if (extra) feed(base + pick, 0, 0, random_row());
      else begin
        feed(base + pick, !started[pick], left[pick] == 1, random_row());
        started[pick] = 1;
        left[pick]--;
        applied[pick] = step;
      end
      step++;
      any = 0;
      for (int i = 0; i < count; i++) if (left[i] > 0) any = 1;
    end
    close_open_rows(base, count);
  endtask

  task automatic test_recurrence();
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 80;
    for (int round = 0; round < 2; round++) begin
      arm_tile(0, 10, 3, FORMAT_BF16, 0, 26'($urandom));
      arm_tile(1, 20, 8, FORMAT_E4M3, 3, 26'($urandom));
      arm_tile(2, 30, 5, FORMAT_E5M2, -2, 26'($urandom));
      arm_tile(3, 40, 3, FORMAT_BF16, 1, 26'($urandom));
      arm_tile(4, 50, 6, FORMAT_E4M3, 0, 26'($urandom));
      arm_tile(5, 60, 3, FORMAT_BF16, 0, 26'($urandom));
      arm_tile(6, 70, 4, FORMAT_E5M2, 0, 26'($urandom));
      arm_tile(7, 80, 5, FORMAT_BF16, -1, 26'($urandom));
      core_cycles(10);

      // a row four times in a row: applied, RECUR, RECUR, applied
      feed(10, 1, 0, random_row());
      feed(11, 1, 0, random_row());
      feed(12, 1, 0, random_row());
      for (int k = 0; k < 4; k++) feed(10, 0, 0, random_row());
      feed(11, 0, 0, random_row());
      feed(12, 0, 0, random_row());
      feed(10, 0, 0, random_row());
      // a first pass at distance 1 is RECUR before FIRST_NOT_FREE
      feed(11, 1, 0, random_row());
      feed(11, 1, 0, random_row());
      feed_bubbles(3);
      random_schedule(10, 3, 12);
      random_schedule(20, 8, 8);
      for (int r = 30; r < 35; r++) feed(r, 1, 1, random_row(-20, 20));
      for (int r = 40; r < 43; r++) feed(r, 1, 1, random_row());
      random_schedule(50, 6, 4);
      stream_tile(60, 3, 20);
      stream_tile(70, 4, 12);
      stream_tile(80, 5, 10);
      for (int t = 0; t < TILES; t++) wait_tile_done(t);
      settle();
      check_errors_clear_all();
    end
    for (int d = 1; d <= 5; d++)
      check(distance_seen[d] > 0, $sformatf("recurrence: no row arrived at distance %0d", d));
    drain_slots();
    first_pass_after_drain();
  endtask

  // Drain slots

  bit slot_watch = 0;
  int ready_drops = 0;

  always @(posedge core_clk)
    if (slot_watch && core_rst_n && mxu_row_valid && !mxu_row_ready) ready_drops++;

  // Tile 1 streams one pass over rows 3 to 66 right behind the last passes of a three-row tile
  task automatic stream_behind(int tile, int base, bit first, int expected_drops, string what);
    ready_drops = 0;
    slot_watch = 1;
    for (int r = base; r < base + 3; r++) feed(r, 1, 0, random_row());
    for (int r = base; r < base + 3; r++) feed(r, 0, 1, random_row());
    for (int r = 3; r < 67; r++) feed(r, first, 0, random_row());
    while (env.pending() > 0) @(posedge core_clk);
    slot_watch = 0;
    check(model.tile_next_row[tile] == 3,
          $sformatf("drain slots: tile %0d drained %0d of 3 rows while %s streamed", tile, model.tile_next_row[tile],
                    what));
    check(ready_drops == expected_drops,
          $sformatf("drain slots: mxu_row_ready low with a row offered in %0d cycles while %s streamed, expected %0d",
                    ready_drops, what, expected_drops));
    wait_tile_done(tile);
  endtask

  task automatic drain_slots();
    env.sink_mode = SINK_ALWAYS;
    step("drain slots: beside first passes mxu_row_ready stays high, beside later passes it drops once for each drain");
    arm_tile(0, 0, 3, FORMAT_E4M3, 0, 26'($urandom));
    // tiles drain in arm order, so tile 2 goes ahead of the long tile 1
    arm_tile(2, 67, 3, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(1, 3, 64, FORMAT_E5M2, 0, 26'($urandom));
    stream_behind(0, 0, 1, 0, "first passes");
    stream_behind(2, 67, 0, 3, "later passes");
    for (int r = 3; r < 67; r++) feed(r, 0, 1, random_row());
    wait_tile_done(1);
    check_errors_clear_all();
  endtask

  // Row 42 drains from tile 0 while tile 1 is armed over rows 42 to 44 and offered a first pass to row 42.
  // Returns 0 when the arm was refused, 1 when it was taken and the pass dropped, 2 when both were taken.
  task automatic rearm_after_drain(input int arm_delay, input int pass_delay, output int outcome);
    access_t access;
    ahb_result_t result;
    logic [31:0] unused;
    logic [31:0] error;
    logic [31:0] info;
    int response;
    int kind = 0;
    arm_tile(0, 40, 3, FORMAT_E4M3, 0, 26'($urandom));
    for (int r = 40; r < 43; r++) feed(r, 1, 0, random_row());
    settle(4);
    write_reg(tile_reg(1, TILE_ROWS), {16'h0, 8'd3, 8'd42});
    write_reg(tile_reg(1, TILE_FORMAT), 32'h0);
    write_reg(tile_reg(1, TILE_LINE_BASE), $urandom);
    settle(4);
    align_clocks();
    for (int r = 40; r < 43; r++) env.push(r, 0, 1, random_row());
    core_cycles(arm_delay);
    model.row_held[42] = 1;
    access_begin(access, 1, tile_reg(1, TILE_CONTROL), 32'h1);
    // two bubbles keep the pass clear of RECUR behind the last pass of row 42
    env.push_bubbles(2 + pass_delay);
    env.push(42, 1, 0, random_row());
    ahb.collect(access.id, result);
    access_end(access, result);
    settle(8);
    wait_tile_done(0);

    // ERROR tells how the held pass ended
    model_frozen = 1;
    reg_access(0, REG_ERROR, 0, error, response);
    reg_access(0, REG_ERROR_INFO, 0, info, response);
    model_frozen = 0;
    if (error == 32'h1 && info == {1'b1, 20'h0, 3'(KIND_UNMAPPED), 8'd42}) kind = KIND_UNMAPPED;
    else if (error == 32'h4 && info == {1'b1, 20'h0, 3'(KIND_FIRST_NOT_FREE), 8'd42}) kind = KIND_FIRST_NOT_FREE;
    else check(error == 0, $sformatf("first pass after the drain of row 42: ERROR 0x%08h ERROR_INFO 0x%08h", error, info));
    outcome = (result.response != RESP_OKAY) ? 0 : (kind != 0) ? 1 : 2;
    check(!(outcome == 0 && kind == 0), "first pass to row 42 was applied although the arm over it was refused");
    model.release_held(42, kind);
    check_errors_clear_all();
    if (outcome > 0) begin
      close_open_rows(42, 3);
      wait_tile_done(1);
    end
  endtask

  task automatic first_pass_after_drain();
    int arm_delay = -1;
    int outcome;
    int last = 1;
    int applied = 0;
    string text = "";
    step("a first pass to a row as soon as it has drained: the arm over it swept to the drain, then the pass");
    for (int delay = 0; delay < 40 && arm_delay < 0; delay++) begin
      rearm_after_drain(delay, 0, outcome);
      if (outcome > 0) arm_delay = delay;
    end
    check(arm_delay >= 0, "no arm over row 42 was taken within 40 cycles of its last pass");
    if (arm_delay < 0) return;
    for (int delay = 0; delay < 16; delay++) begin
      rearm_after_drain(arm_delay, delay, outcome);
      check(outcome >= last, $sformatf("first pass after drain, pass delay %0d: outcome %0d after outcome %0d", delay,
                                       outcome, last));
      if (outcome == 2) applied++;
      if (outcome > 0) last = outcome;
      text = {text, $sformatf("%0d", outcome)};
    end
    $display("recurrence: arm %0d cycles after the last passes, outcomes by pass delay: %s", arm_delay, text);
    check(applied > 0 && text.substr(0, 0) == "1", "first pass after drain: the sweep did not span the arm");
  endtask

  // Formats

  task automatic test_formats();
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 75;
    for (int format = 0; format < 3; format++) begin
      int scale [8];
      int bits = fraction_bits(format);
      scale[0] = 0;
      scale[1] = (format == FORMAT_BF16) ? -20 : 0;
      scale[2] = 0;
      scale[3] = -128;
      scale[4] = 127;
      scale[5] = 0;
      scale[6] = 0;
      scale[7] = 127;
      // tile 0's line addresses wrap past 2^26 - 1
      for (int t = 0; t < TILES; t++)
        arm_tile(t, 16 * t, (t == 0) ? 12 : 6, format, scale[t], (t == 0) ? 26'h3FFFFFA : 26'($urandom));
      core_cycles(10);

      // ties near one, both signs, and blocks led by -0.5, -1.0, -2.0
      for (int k = 0; k < 3; k++) feed(k, 1, 1, crafted_row(STYLE_TIES, format, 0, k - 1));
      for (int k = 0; k < 6; k++) feed(3 + k, 1, 1, crafted_row(STYLE_NEGATIVE_POWERS, format, 0, k));
      feed(9, 1, 1, crafted_row(STYLE_SPECIALS, format, 0, 0));
      feed(10, 1, 0, crafted_row(STYLE_WIDE, format, 0, 0));
      feed(11, 1, 1, crafted_row(STYLE_SPECIALS, format, 0, 3));
      feed_bubbles(1);
      feed(10, 0, 1, crafted_row(STYLE_WIDE, format, 0, 0));

      // subnormal ties and results that round to a signed zero
      for (int k = 0; k < 6; k++) feed(16 + k, 1, 1, crafted_row(STYLE_SUBNORMAL_TIES, format, scale[1], k));

      // saturation at and above the largest finite value
      for (int k = 0; k < 6; k++) feed(32 + k, 1, 1, crafted_row(STYLE_SATURATE, format, 0, k));

      // exponent extremes with the smallest and largest scales
      for (int k = 0; k < 6; k++) feed(48 + k, 1, 1, crafted_row((k < 3) ? STYLE_WIDE : STYLE_EXTREMES, format, 0, k));
      for (int k = 0; k < 6; k++) feed(64 + k, 1, 1, crafted_row((k < 3) ? STYLE_WIDE : STYLE_EXTREMES, format, 0, k));

      // specials that meet across passes: inf + -inf, NaN, inf + finite
      for (int r = 80; r < 86; r++) feed(r, 1, 0, crafted_row(STYLE_SPECIALS, format, 0, r));
      for (int r = 80; r < 86; r++) feed(r, 0, 0, crafted_row(STYLE_SPECIALS, format, 0, r + 1));
      for (int r = 80; r < 86; r++) feed(r, 0, 1, crafted_row(STYLE_WIDE, format, 0, r));

      // +1 then -1 leaves a zero block at the lowest exponent, and 2^-64 then survives
      feed(96, 1, 0, same_lanes(32'h3F800000));
      feed(97, 1, 0, same_lanes(fp32(0, 127, 32'h733333)));
      feed(98, 1, 0, random_row(-30, 30));
      feed(96, 0, 0, same_lanes(32'hBF800000));
      feed(97, 0, 1, same_lanes(fp32(0, 127, 32'h733333)));
      feed(98, 0, 1, random_row(-30, 30));
      feed(99, 1, 1, same_lanes(fp32(1, 127, 32'h7FFFFF)));
      feed(100, 1, 1, random_row(100, 127));
      feed(101, 1, 1, random_row(-126, -100));
      feed(96, 0, 1, {{63{32'h0}}, fp32(0, -64, 0)});

      // lanes below 2^-126 only: the absolute maximum is flushed to zero
      for (int r = 112; r < 118; r++) feed(r, 1, 0, same_lanes(fp32(1'(r), -126, 1)));
      for (int r = 112; r < 118; r++) feed(r, 0, 1, same_lanes(fp32(~1'(r), -126, 0)));

      for (int t = 0; t < TILES; t++) wait_tile_done(t);
      check(model.tile_absmax_reg[7] == 0, "formats: the flushed tile's absolute maximum should be zero");
      check(model.tile_absmax_reg[6] == 32'h7F7FFFFF, "formats: the tile that overflows FP32 should saturate ABSMAX");
      settle();
      check_errors_clear_all();
    end

    step("ABSMAX at the ends of the FP32 range: a tie that rounds up to 2^128, and lanes just below 2^-126");
    arm_tile(0, 0, 3, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(1, 16, 3, FORMAT_E5M2, 0, 26'($urandom));
    // 2^128 - 2^104 plus 2^103 lies halfway between the largest finite FP32 value and 2^128
    feed(0, 1, 0, {{63{32'h0}}, fp32(0, 127, 23'h7FFFFF)});
    feed(1, 1, 1, random_row(100, 120));
    feed(2, 1, 1, random_row(100, 120));
    feed(0, 0, 1, {{63{32'h0}}, fp32(0, 103, 0)});
    // largest lane 2^-126 - 2^-149, then 2^-127 and its negation
    feed(16, 1, 0, {{63{32'h0}}, fp32(0, -125, 0)});
    feed(17, 1, 0, {{62{32'h0}}, fp32(0, -126, 23'h400000), 32'h0});
    feed(18, 1, 0, {fp32(1, -126, 23'h400000), {63{32'h0}}});
    feed(16, 0, 1, {{63{32'h0}}, fp32(1, -126, 1)});
    feed(17, 0, 1, {{62{32'h0}}, fp32(1, -126, 0), 32'h0});
    feed(18, 0, 1, {fp32(0, -126, 0), {63{32'h0}}});
    wait_tile_done(0);
    wait_tile_done(1);
    check(model.tile_absmax_reg[0] == 32'h7F7FFFFF, "formats: a tie at 2^128 should round up and saturate ABSMAX");
    check(model.tile_absmax_reg[1] == 0, "formats: a largest lane below 2^-126 should flush ABSMAX to zero");
    check_errors_clear_all();

    step("blocks whose lanes cancel to 0 and -1 unit, renormalized by W - 1 places, then a pass of finer lanes");
    minus_unit_blocks();
  endtask

  // A negative lane far below the block's unit is truncated to -1 unit. When the lane that set the exponent
  // is then cancelled, every lane of the block is 0 or -1, and the block must be shifted left by W - 1 places
  // with its exponent lowered by W - 1. Kept at the old exponent, the block has the same value, so the drain
  // alone cannot show the difference; a later pass of lanes finer than the old unit does, because they are
  // then cut to that unit.
  task automatic minus_unit_blocks();
    logic [ROW_DATA_BITS-1:0] data [3][3];
    int lead [3] = '{0, 1, 100};
    arm_tile(2, 32, 3, FORMAT_BF16, 0, 26'($urandom));
    for (int r = 0; r < 3; r++)
      for (int p = 0; p < 3; p++) data[r][p] = '0;
    // row 32, bank 0: +1 and -2^-40 in lane 1, then -1; the last pass has three lanes between 2^-26 and 2^-19
    data[0][0][31:0] = fp32(0, lead[0], 0);
    data[0][0][63:32] = fp32(1, -40, 0);
    data[0][1][31:0] = fp32(1, lead[0], 0);
    data[0][2][95:64] = fp32(0, -20, 23'h555555);
    data[0][2][127:96] = fp32(1, -24, 23'h2AAAAA);
    data[0][2][159:128] = fp32(0, -26, 23'h7FFFFF);
    // row 33, every bank: +2 in lane 0 and 15 tiny negative lanes, then -2, so every lane ends at -1
    // unit; the last pass is random between 2^-28 and 2^-21
    for (int k = 0; k < BANKS; k++) begin
      data[1][0][512*k +: 32] = fp32(0, lead[1], 0);
      data[1][1][512*k +: 32] = fp32(1, lead[1], 0);
      for (int i = 1; i < LANES; i++) data[1][0][512*k + 32*i +: 32] = fp32(1, -30 - i, 23'($urandom));
    end
    data[1][2] = random_row(-28, -21, 0);
    // row 34, bank 3: the same at 2^100, with -2^60 in lane 5 and a last pass near 2^80
    data[2][0][1536 +: 32] = fp32(0, lead[2], 0);
    data[2][0][1536 + 5*32 +: 32] = fp32(1, 60, 23'h7FFFFF);
    data[2][1][1536 +: 32] = fp32(1, lead[2], 0);
    data[2][2][1536 + 7*32 +: 32] = fp32(0, 80, 23'h3C3C3C);
    data[2][2][1536 + 9*32 +: 32] = fp32(1, 75, 23'h0F0F0F);

    // the stimulus must reach the case: after two passes the reference keeps the block at lead - 27 with
    // -2^27 in each negative lane
    for (int r = 0; r < 3; r++) begin
      row_value_t value = row_update(row_update('0, 1, data[r][0]), 0, data[r][1]);
      int bank = (r == 2) ? 3 : 0;
      int lane = (r == 2) ? 5 : 1;
      check(value[bank].exponent == lead[r] - (W - 1) && sign_extend(value[bank].mant[lane]) == -(longint'(1) << (W - 1)),
            $sformatf("formats: row %0d should be renormalized by %0d places after its second pass", 32 + r, W - 1));
    end

    for (int p = 0; p < 3; p++)
      for (int r = 0; r < 3; r++) feed(32 + r, p == 0, p == 2, data[r][p]);
    wait_tile_done(2);
    check_errors_clear_all();
  endtask

  // Replay of the generated vectors

  localparam int VECTOR_WORDS = 1 << 20;
  logic [31:0] vector_words [VECTOR_WORDS];

  task automatic test_vectors();
    int cases;
    int position = 1;
    int number = 0;
    int disagreements = 0;
    int file_absmax_checked = 0;
    string disagreeing = "";
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 85;
    $readmemh("tests/cases/numerics.memh", vector_words);
    cases = int'(vector_words[0]);
    if ($isunknown(vector_words[0]) || cases <= 0 || cases > 100000) begin
      fail("tests/cases/numerics.memh holds no usable cases");
      return;
    end
    vector_hook = 1;
    while (number < cases) begin
      int batch = 0;
      int case_number [8];
      int format [8];
      int scale [8];
      int rows [8];
      int passes [8];
      int data_at [8];
      int lines_at [8];
      int absmax_at [8];
      for (int t = 0; t < TILES && number < cases; t++) begin
        logic [31:0] header = vector_words[position];
        int per_row;
        case_number[t] = number;
        format[t] = int'(header[1:0]);
        scale[t] = int'($signed(header[15:8]));
        rows[t] = int'(vector_words[position+1]);
        passes[t] = int'(vector_words[position+2]);
        if ($isunknown(header) || header[1:0] == 2'd3 || rows[t] < 3 || rows[t] > 8 || passes[t] < 1 ||
            passes[t] > 4) begin
          fail($sformatf("vector case %0d: malformed header 0x%08h rows %0d passes %0d at word %0d", number, header,
                         rows[t], passes[t], position));
          vector_hook = 0;
          return;
        end
        per_row = lines_per_row(format[t]);
        data_at[t] = position + 3;
        lines_at[t] = data_at[t] + passes[t] * rows[t] * 64;
        absmax_at[t] = lines_at[t] + rows[t] * per_row * 16;
        position = absmax_at[t] + 1;
        if (position > VECTOR_WORDS) begin
          fail("vector file is larger than the bench reads");
          vector_hook = 0;
          return;
        end
        arm_tile(t, 16 * t, rows[t], format[t], scale[t], 26'($urandom));
        for (int r = 0; r < rows[t]; r++)
          for (int l = 0; l < per_row; l++) begin
            file_line_t line;
            line.case_number = number;
            line.row = 16 * t + r;
            line.line = l;
            for (int j = 0; j < 16; j++) line.data[32*j+:32] = vector_words[lines_at[t] + (r * per_row + l) * 16 + j];
            file_lines.push_back(line);
          end
        batch++;
        number++;
      end

      for (int t = 0; t < batch; t++)
        for (int p = 0; p < passes[t]; p++)
          for (int r = 0; r < rows[t]; r++) begin
            logic [ROW_DATA_BITS-1:0] data;
            for (int c = 0; c < 64; c++) data[32*c+:32] = vector_words[data_at[t] + (p * rows[t] + r) * 64 + c];
            feed(16 * t + r, p == 0, p == passes[t] - 1, data);
          end
      settle();

      // the two reference models, side by side
      for (int t = 0; t < batch; t++) begin
        int per_row = lines_per_row(format[t]);
        int earlier = disagreements;
        logic [31:0] model_absmax = absmax_value(model.tile_absmax[t]);
        for (int r = 0; r < rows[t]; r++)
          for (int l = 0; l < per_row; l++) begin
            logic [LINE_BITS-1:0] mine = row_line(model.row_value[16*t+r], format[t], scale[t], l);
            for (int c = 0; c < 64 / per_row; c++) begin
              int column = per_row == 2 ? 32 * l + c : c;
              int width = per_row == 2 ? 16 : 8;
              int word = lines_at[t] + (r * per_row + l) * 16 + (c * width) / 32;
              int shift = (c * width) % 32;
              logic [15:0] theirs = 16'((vector_words[word] >> shift) & ((1 << width) - 1));
              logic [15:0] ours = (width == 16) ? mine[16*c+:16] : {8'h0, mine[8*c+:8]};
              if (theirs != ours) begin
                disagreements++;
                if (disagreements <= 12) begin
                  string inputs = "";
                  for (int p = 0; p < passes[t]; p++)
                    inputs = {inputs, $sformatf(" 0x%08h", vector_words[data_at[t] + (p * rows[t] + r) * 64 + column])};
                  fail($sformatf("reference models disagree: case %0d (format %0d scale %0d, %0d passes) row %0d column %0d: file 0x%0h, bench model 0x%0h; inputs by pass:%s",
                                 case_number[t], format[t], scale[t], passes[t], r, column, theirs, ours, inputs));
                end
              end
            end
          end
        if (model_absmax != vector_words[absmax_at[t]]) begin
          disagreements++;
          fail($sformatf("reference models disagree: case %0d absolute maximum: file 0x%08h, bench model 0x%08h",
                         case_number[t], vector_words[absmax_at[t]], model_absmax));
        end
        if (disagreements > earlier)
          disagreeing = {disagreeing, $sformatf(" %0d (%0d lanes)", case_number[t], disagreements - earlier)};
      end

      for (int t = 0; t < batch; t++) begin
        logic [31:0] absmax;
        wait_tile_done(t);
        read_reg(tile_reg(t, TILE_ABSMAX), absmax);
        file_absmax_checked++;
        check(absmax == vector_words[absmax_at[t]], $sformatf("vector case %0d: TILE_ABSMAX 0x%08h, file 0x%08h",
                                                              case_number[t], absmax, vector_words[absmax_at[t]]));
      end
    end
    wait_all_drained();
    vector_hook = 0;
    check(file_lines.size() == 0, $sformatf("%0d lines of the vector file never appeared", file_lines.size()));
    $display("vectors: %0d cases, %0d lines and %0d absolute maxima compared with the file, %0d model disagreements",
             cases, file_lines_checked, file_absmax_checked, disagreements);
    if (disagreements > 0) $display("vectors: cases where the reference models disagree:%s", disagreeing);
    check_errors_clear_all();
  endtask

  // Errors

  task automatic same_cycle_clear_sweep();
    int last_rank = 0;
    int middle = 0;
    int ranks [64];
    string text = "";
    step("row 35 waits FINISHED behind the open rows 32 to 34, so a first pass to it is FIRST_NOT_FREE");
    arm_tile(4, 32, 4, FORMAT_E4M3, 0, 26'($urandom));
    feed(35, 1, 1, random_row());
    for (int r = 32; r < 35; r++) feed(r, 1, 0, random_row());
    settle(30);
    check_errors_clear_all();
    for (int d = 0; d < 48; d++) begin
      access_t access;
      ahb_result_t result;
      logic [31:0] error;
      logic [31:0] info;
      int rank = -1;
      settle(4);
      align_clocks();
      access_begin(access, 1, REG_ERROR, 32'hF);
      env.push_bubbles(d);
      env.push(90, 1, 0, random_row());
      env.push(35, 1, 0, random_row());
      ahb.collect(access.id, result);
      access_end(access, result);
      settle(16);
      read_reg(REG_ERROR, error);
      read_reg(REG_ERROR_INFO, info);
      // Allowed: both errors before the clear, only the second after it, or both after it with the first captured
      if (error == 0 && !info[31]) rank = 0;
      if (error == 32'h4 && info == 32'h80000323) rank = 1;
      if (error == 32'h5 && info == 32'h8000015A) rank = 2;
      check(rank >= 0, $sformatf("clear sweep %0d: ERROR 0x%08h ERROR_INFO 0x%08h is none of the allowed outcomes", d,
                                 error, info));
      check(rank >= last_rank, $sformatf("clear sweep %0d: outcome %0d after outcome %0d", d, rank, last_rank));
      if (rank == 1) middle++;
      if (rank >= 0) last_rank = rank;
      ranks[d] = rank;
      text = {text, $sformatf("%0d", rank)};
      write_reg(REG_ERROR, 32'hF);
    end
    $display("errors: clear sweep outcomes by offset: %s", text);
    check(ranks[0] == 0 && ranks[47] == 2, "clear sweep did not span the clear");
    check(middle == 1, $sformatf("clear sweep: %0d offsets split the two errors, expected exactly one", middle));
    close_open_rows(32, 4);
    wait_tile_done(4);
    check_errors_clear_all();
  endtask

  // Arm tile a over rows first to first + count - 1 and expect the given response
  task automatic arm_over(int a, int first, int count, int expected, string what);
    logic [31:0] unused;
    int response;
    write_reg(tile_reg(a, TILE_ROWS), {16'h0, 8'(count), 1'b0, 7'(first)});
    reg_access(1, tile_reg(a, TILE_CONTROL), 32'h1, unused, response);
    check(response == expected, $sformatf("arm of tile %0d over rows %0d to %0d (%s): %s", a, first, first + count - 1,
                                          what, response == RESP_OKAY ? "OKAY" : "ERROR"));
  endtask

  // Every tile in turn owns rows base to base + 5 while another tile is armed around and across them
  task automatic overlap_sweep();
    env.sink_mode = SINK_ALWAYS;
    for (int v = 0; v < TILES; v++) begin
      int a = (v + 1) % TILES;
      int base = 10 + 13 * v;
      int count = 6;
      int open = (v % 3 == 1) ? count : 0;
      int drained = (v % 3 == 2) ? 2 : 0;
      int lo;
      step($sformatf("arms over the rows of ARMED tile %0d (%0s rows)", v,
                     open > 0 ? "open" : drained > 0 ? "two drained" : "free"));
      arm_tile(v, base, count, v % 3, 0, 26'($urandom));
      for (int r = 0; r < open; r++) feed(base + r, 1, 0, random_row());
      for (int r = 0; r < drained; r++) feed(base + r, 1, 1, random_row());
      settle(4);
      while (drained > 0 && model.row_state[base + drained - 1] != ROW_IS_DRAINED) @(posedge core_clk);
      write_reg(tile_reg(a, TILE_FORMAT), 32'h1);
      // rows lo to base + count - 1 still belong to tile v
      lo = base + drained;
      arm_over(a, lo + 1, 3, RESP_ERROR, "inside");
      arm_over(a, lo, base + count - lo, RESP_ERROR, "the same rows");
      arm_over(a, lo - 2, 3, RESP_ERROR, "across the first row");
      arm_over(a, lo - 2, 4, RESP_ERROR, "across the base");
      arm_over(a, base + count - 1, 3, RESP_ERROR, "across the last row");
      arm_over(a, base + count - 2, 4, RESP_ERROR, "across the end");
      arm_over(a, lo - 1, base + count - lo + 2, RESP_ERROR, "covering");
      peek(tile_reg(a, TILE_STATE));
      peek(tile_reg(v, TILE_STATE));
      peek(REG_STATUS);
      arm_over(a, lo - 3, 3, RESP_OKAY, "just below");
      write_reg(tile_reg(a, TILE_CONTROL), 32'h2);
      wait_tile_settled(a);
      arm_over(a, base + count, 3, RESP_OKAY, "just above");
      write_reg(tile_reg(a, TILE_CONTROL), 32'h2);
      wait_tile_settled(a);
      for (int r = drained; r < count; r++) feed(base + r, open == 0, 1, random_row());
      wait_tile_done(v);
    end

    step("an arm over the rows of a CANCELLING tile whose lines wait on fab_");
    env.sink_mode = SINK_HOLD;
    arm_tile(2, 40, 8, FORMAT_BF16, 0, 26'($urandom));
    stream_tile(40, 4, 2);
    for (int r = 44; r < 48; r++) feed(r, 1, 0, random_row());
    while (!(fab_valid && fab_tile == 2)) @(posedge core_clk);
    core_cycles(40);
    write_reg(tile_reg(2, TILE_CONTROL), 32'h2);
    peek(tile_reg(2, TILE_STATE));
    check(model.tile_state[2] == STATE_CANCELLING, "tile 2 with its lines waiting did not read CANCELLING");
    write_reg(tile_reg(5, TILE_FORMAT), 32'h2);
    // rows 40 to 43 wait in the output buffer, so the arm takes only rows that never drained
    arm_over(5, 45, 6, RESP_OKAY, "across the end of a CANCELLING tile, whose rows have left it");
    peek(tile_reg(2, TILE_STATE));
    write_reg(tile_reg(5, TILE_CONTROL), 32'h2);
    env.sink_mode = SINK_ALWAYS;
    wait_tile_settled(2);
    wait_tile_settled(5);
    check_errors_clear_all();
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int response;
    logic [31:0] unused;
    env.sink_mode = SINK_ALWAYS;

    step("UNMAPPED: a row in no tile");
    feed(50, 1, 0, random_row());
    settle();
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);

    step("a second error keeps the first in ERROR_INFO, and a partial clear keeps it too");
    arm_tile(0, 0, 4, FORMAT_BF16, 0, 26'($urandom));
    feed(0, 1, 0, random_row());
    feed(0, 0, 0, random_row());
    settle();
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);
    write_reg(REG_ERROR, 32'h1);
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);
    write_reg(REG_ERROR, 32'h0);
    write_reg(REG_ERROR, 32'hC);
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);
    write_reg(REG_ERROR, 32'h2);
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);

    step("RECUR: applied, RECUR, RECUR, applied; a first pass at distance 1 is RECUR");
    feed(1, 1, 0, random_row());
    for (int k = 0; k < 3; k++) feed(1, 0, 0, random_row());
    feed(2, 1, 0, random_row());
    feed(2, 1, 0, random_row());
    settle();
    check_errors_clear_all();

    step("FIRST_NOT_FREE on an ACCUM, a CLOSING and a FINISHED row");
    feed_bubbles(3);
    feed(2, 1, 0, random_row());
    settle();
    check_errors_clear_all();
    feed(3, 1, 1, random_row());
    feed_bubbles(2);
    feed(3, 1, 0, random_row());
    settle(30);
    feed(3, 1, 0, random_row());
    feed_bubbles(3);
    feed(3, 0, 0, random_row());
    settle();
    check_errors_clear_all();

    step("PASS_NOT_ACCUM on a FREE and a CLOSING row");
    arm_tile(1, 8, 3, FORMAT_E4M3, 2, 26'($urandom));
    feed(8, 0, 0, random_row());
    settle();
    check_errors_clear_all();
    feed(9, 1, 1, random_row());
    feed_bubbles(2);
    feed(9, 0, 1, random_row());
    settle();
    check_errors_clear_all();
    close_open_rows(0, 4);
    close_open_rows(8, 3);
    wait_tile_done(0);
    wait_tile_done(1);
    check_errors_clear_all();

    step("UNMAPPED on drained rows of an ARMED tile, and on rows of DONE and never-armed tiles");
    arm_tile(2, 16, 4, FORMAT_E5M2, 0, 26'($urandom));
    for (int r = 16; r < 20; r++) feed(r, 1, 0, random_row());
    feed(16, 0, 1, random_row());
    feed(17, 0, 1, random_row());
    while (model.row_state[17] != ROW_IS_DRAINED) @(posedge core_clk);
    feed(16, 1, 0, random_row());
    feed(17, 0, 0, random_row());
    settle();
    check_errors_clear_all();
    close_open_rows(16, 4);
    wait_tile_done(2);
    feed(16, 1, 0, random_row());
    feed(100, 1, 1, random_row());
    settle();
    check_errors_clear_all();

    step("rows of a CANCELLING tile whose lines wait with fab_ready low");
    env.sink_mode = SINK_HOLD;
    arm_tile(3, 24, 3, FORMAT_BF16, 0, 26'($urandom));
    stream_tile(24, 3, 2);
    while (!(fab_valid && fab_tile == 3)) @(posedge core_clk);
    core_cycles(60);
    write_reg(tile_reg(3, TILE_CONTROL), 32'h2);
    feed(24, 1, 0, random_row());
    settle();
    read_reg(tile_reg(3, TILE_STATE), value);
    check(value == STATE_CANCELLING, $sformatf("tile 3 reads state %0d with its lines waiting, expected CANCELLING",
                                               value));
    reg_access(1, tile_reg(3, TILE_FORMAT), 32'h1, unused, response);
    check(response == RESP_ERROR, "descriptor write to a CANCELLING tile was not refused");
    reg_access(1, tile_reg(3, TILE_CONTROL), 32'h1, unused, response);
    check(response == RESP_ERROR, "ARM of a CANCELLING tile with its lines waiting was not refused");
    peek(REG_STATUS);
    check_errors_clear_all();
    env.sink_mode = SINK_ALWAYS;
    wait_tile_settled(3);
    check(model.tile_state[3] == STATE_CANCELLED, "tile 3 cancelled while ARMED did not end CANCELLED");
    feed(24, 1, 0, random_row());
    settle();
    check_errors_clear_all();

    step("arm refusals: too few rows, past row 127, format 3, overlap, ARM and CANCEL together");
    for (int count = 0; count < 3; count++) begin
      write_reg(tile_reg(5, TILE_ROWS), {16'h0, 8'(count), 8'd40});
      write_reg(tile_reg(5, TILE_CONTROL), 32'h1);
    end
    write_reg(tile_reg(5, TILE_ROWS), {16'h0, 8'd3, 8'd126});
    write_reg(tile_reg(5, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(5, TILE_ROWS), {16'h0, 8'd200, 8'd0});
    write_reg(tile_reg(5, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(5, TILE_ROWS), {16'h0, 8'd3, 8'd40});
    write_reg(tile_reg(5, TILE_FORMAT), 32'h3);
    write_reg(tile_reg(5, TILE_CONTROL), 32'h1);
    peek(tile_reg(5, TILE_STATE));
    arm_tile(5, 125, 3, FORMAT_E5M2, 0, 26'($urandom));
    write_reg(tile_reg(5, TILE_CONTROL), 32'h2);
    wait_tile_settled(5);
    check(model.tile_state[5] == STATE_CANCELLED, "a tile cancelled with free rows did not end CANCELLED");
    arm_tile(5, 60, 8, FORMAT_BF16, 0, 26'($urandom));
    write_reg(tile_reg(6, TILE_ROWS), {16'h0, 8'd7, 8'd64});
    write_reg(tile_reg(6, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(6, TILE_ROWS), {16'h0, 8'd3, 8'd67});
    write_reg(tile_reg(6, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(6, TILE_ROWS), {16'h0, 8'd20, 8'd50});
    write_reg(tile_reg(6, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(6, TILE_ROWS), {16'h0, 8'd3, 8'd58});
    write_reg(tile_reg(6, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(5, TILE_CONTROL), 32'h1);
    write_reg(tile_reg(5, TILE_CONTROL), 32'h3);
    write_reg(tile_reg(5, TILE_ROWS), {16'h0, 8'd4, 8'd0});
    write_reg(tile_reg(5, TILE_FORMAT), 32'h2);
    write_reg(tile_reg(5, TILE_LINE_BASE), 32'h123);
    peek(tile_reg(5, TILE_ROWS));
    peek(tile_reg(5, TILE_FORMAT));
    peek(tile_reg(5, TILE_LINE_BASE));
    peek(tile_reg(5, TILE_STATE));
    write_reg(tile_reg(6, TILE_CONTROL), 32'h2);
    peek(tile_reg(6, TILE_STATE));

    step("a refused arm keeps a DONE tile's results, and CANCEL leaves it DONE");
    write_reg(tile_reg(0, TILE_CONTROL), 32'h2);
    write_reg(tile_reg(0, TILE_ROWS), {16'h0, 8'd2, 8'd0});
    write_reg(tile_reg(0, TILE_CONTROL), 32'h1);
    peek(tile_reg(0, TILE_STATE));
    peek(tile_reg(0, TILE_LINES));
    peek(tile_reg(0, TILE_ABSMAX));
    for (int r = 60; r < 68; r++) feed(r, 1, 0, random_row());
    settle();
    write_reg(tile_reg(6, TILE_ROWS), {16'h0, 8'd4, 8'd62});
    write_reg(tile_reg(6, TILE_CONTROL), 32'h1);
    for (int r = 60; r < 68; r++) feed(r, 0, 1, random_row());
    wait_tile_done(5);

    step("an arm over drained rows of a tile that is still ARMED is accepted");
    arm_tile(6, 80, 4, FORMAT_E4M3, 0, 26'($urandom));
    for (int r = 80; r < 84; r++) feed(r, 1, 0, random_row());
    feed(80, 0, 1, random_row());
    feed(81, 0, 1, random_row());
    while (model.row_state[81] != ROW_IS_DRAINED) @(posedge core_clk);
    core_cycles(10);
    write_reg(tile_reg(7, TILE_ROWS), {16'h0, 8'd3, 8'd79});
    write_reg(tile_reg(7, TILE_FORMAT), 32'h0);
    reg_access(1, tile_reg(7, TILE_CONTROL), 32'h1, unused, response);
    check(response == RESP_OKAY, "ARM over rows 79 to 81, two of them drained from the still ARMED tile 6, was refused");
    close_open_rows(80, 4);
    if (model.tile_state[7] == STATE_ARMED) close_open_rows(79, 3);
    wait_tile_done(6);
    wait_tile_done(7);
    check_errors_clear_all();

    same_cycle_clear_sweep();
    overlap_sweep();
  endtask

  // Cancel

  task automatic test_cancel();
    string text = "";
    int late_cancels = 0;
    int early_cancels = 0;
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    env.sink_mode = SINK_ALWAYS;

    step("the cancel write swept across the last passes of a three-row tile");
    for (int i = 0; i < 25; i++) begin
      int t = i % TILES;
      int base = 16 * t;
      int offset = i - 20;
      int format = i % 3;
      access_t access;
      ahb_result_t result;
      arm_tile(t, base, 3, format, 0, 26'($urandom));
      for (int r = 0; r < 3; r++) feed(base + r, 1, 0, random_row());
      for (int r = 0; r < 3; r++) feed(base + r, 0, 0, random_row());
      settle(4);
      align_clocks();
      if (offset < 0) begin
        env.push(base, 0, 1, random_row());
        env.push(base + 1, 0, 1, random_row());
        env.push(base + 2, 0, 1, random_row());
        core_cycles(-offset);
        access_begin(access, 1, tile_reg(t, TILE_CONTROL), 32'h2);
      end else begin
        access_begin(access, 1, tile_reg(t, TILE_CONTROL), 32'h2);
        env.push_bubbles(offset);
        env.push(base, 0, 1, random_row());
        env.push(base + 1, 0, 1, random_row());
        env.push(base + 2, 0, 1, random_row());
      end
      ahb.collect(access.id, result);
      access_end(access, result);
      settle(40);
      wait_tile_settled(t);
      text = {text, $sformatf(" %0d:%s%0d", offset, model.tile_state[t] == STATE_DONE ? "D" : "C",
                              model.tile_lines_offered[t])};
      if (model.tile_state[t] == STATE_CANCELLED && model.tile_lines_offered[t] == model.tile_lines(t)) late_cancels++;
      if (model.tile_state[t] == STATE_CANCELLED && model.tile_lines_offered[t] == 0) early_cancels++;
      check_errors_clear_all();
    end
    $display("cancel: sweep offset:state+lines%s", text);
    check(late_cancels > 0, "cancel sweep: no cancel came after the last drain and before the tile read DONE");
    check(early_cancels > 0, "cancel sweep: no cancel came early enough to stop every drain");

    step("the same rows run normally after their cancels");
    for (int t = 0; t < TILES; t++) arm_tile(t, 16 * t, 3, t % 3, 1, 26'($urandom));
    for (int t = 0; t < TILES; t++) stream_tile(16 * t, 3, 3);
    for (int t = 0; t < TILES; t++) wait_tile_done(t);
    check_errors_clear_all();

    step("a cancel while the tile's lines wait in the output buffer");
    env.sink_mode = SINK_HOLD;
    arm_tile(0, 0, 4, FORMAT_BF16, 0, 26'($urandom));
    stream_tile(0, 4, 2);
    while (!(fab_valid && fab_tile == 0)) @(posedge core_clk);
    core_cycles(100);
    write_reg(tile_reg(0, TILE_CONTROL), 32'h2);
    for (int k = 0; k < 6; k++) begin
      core_cycles(100);
      read_reg(tile_reg(0, TILE_STATE), value);
      check(value == STATE_CANCELLING, $sformatf("tile 0 reads state %0d with its lines waiting on fab_", value));
    end
    peek(REG_STATUS);
    reg_access(1, tile_reg(0, TILE_LINE_BASE), 32'h55, unused, response);
    check(response == RESP_ERROR, "descriptor write to a CANCELLING tile was not refused");
    write_reg(tile_reg(0, TILE_CONTROL), 32'h2);
    read_reg(tile_reg(0, TILE_STATE), value);
    check(value == STATE_CANCELLING, $sformatf("a second CANCEL moved tile 0 to state %0d", value));
    env.sink_mode = SINK_PULSE;
    env.sink_gap = 25;
    wait_tile_settled(0);
    check(model.tile_state[0] == STATE_CANCELLED, "tile 0 cancelled while ARMED did not end CANCELLED");
    $display("cancel: tile with waiting lines gave %0d of its 8 lines before CANCELLED", model.tile_lines_offered[0]);
    env.sink_mode = SINK_ALWAYS;

    step("a cancel with the buffer full: FINISHED rows never drain and come back FREE");
    env.sink_mode = SINK_HOLD;
    arm_tile(1, 16, 64, FORMAT_E4M3, 0, 26'($urandom));
    arm_tile(2, 80, 8, FORMAT_BF16, 0, 26'($urandom));
    stream_tile(16, 64, 1);
    stream_tile(80, 8, 2);
    settle(500);
    write_reg(tile_reg(2, TILE_CONTROL), 32'h2);
    feed(80, 1, 0, random_row());
    settle();
    env.sink_mode = SINK_ALWAYS;
    wait_tile_done(1);
    wait_tile_settled(2);
    check(model.tile_state[2] == STATE_CANCELLED, "tile 2 cancelled while ARMED did not end CANCELLED");
    $display("cancel: tile behind a full buffer gave %0d lines before CANCELLED", model.tile_lines_offered[2]);
    arm_tile(2, 80, 8, FORMAT_E5M2, -1, 26'($urandom));
    stream_tile(80, 8, 2);
    wait_tile_done(2);

    step("a cancel of rows that never saw a last pass");
    arm_tile(3, 90, 6, FORMAT_BF16, 0, 26'($urandom));
    for (int r = 90; r < 96; r++) feed(r, 1, 0, random_row());
    settle();
    write_reg(tile_reg(3, TILE_CONTROL), 32'h2);
    wait_tile_settled(3);
    check(model.tile_state[3] == STATE_CANCELLED, "tile 3 with open rows did not end CANCELLED");
    arm_tile(3, 90, 6, FORMAT_E4M3, 2, 26'($urandom));
    stream_tile(90, 6, 3);
    wait_tile_done(3);
    check_errors_clear_all();
  endtask

  // Backpressure

  bit expect_ready_high = 0;

  always @(posedge core_clk)
    if (expect_ready_high && core_rst_n && mxu_row_valid && !mxu_row_ready)
      fail("mxu_row_ready low while the output buffer is full and no drain can be scheduled");

  task automatic test_backpressure();
    env.sink_mode = SINK_HOLD;

    step("buffer full for thousands of cycles while other rows accumulate");
    arm_tile(0, 0, 64, FORMAT_E4M3, 0, 26'($urandom));
    arm_tile(1, 64, 32, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(2, 96, 32, FORMAT_E5M2, 0, 26'($urandom));
    stream_tile(0, 64, 2);
    stream_tile(64, 32, 2);
    for (int p = 0; p < 100; p++) begin
      if (p == 40) expect_ready_high = 1;
      for (int r = 0; r < 32; r++) feed(96 + r, p == 0, p == 99, random_row());
    end
    settle(4);
    expect_ready_high = 0;
    core_cycles(200);
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 60;
    for (int t = 0; t < 3; t++) wait_tile_done(t);
    check_errors_clear_all();

    step("one free line with a BF16 row next, after FP8 rows: lines taken one at a time");
    env.sink_mode = SINK_HOLD;
    arm_tile(0, 0, 41, FORMAT_E4M3, 0, 26'($urandom));
    arm_tile(1, 41, 6, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(2, 47, 24, FORMAT_E5M2, 0, 26'($urandom));
    arm_tile(3, 71, 6, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(4, 77, 23, FORMAT_E4M3, 0, 26'($urandom));
    arm_tile(5, 100, 6, FORMAT_BF16, 0, 26'($urandom));
    arm_tile(6, 106, 15, FORMAT_E5M2, 0, 26'($urandom));
    arm_tile(7, 121, 7, FORMAT_BF16, 0, 26'($urandom));
    stream_tile(0, 41, 1);
    stream_tile(41, 6, 1);
    stream_tile(47, 24, 1);
    stream_tile(71, 6, 2);
    stream_tile(77, 23, 1);
    stream_tile(100, 6, 1);
    stream_tile(106, 15, 1);
    stream_tile(121, 7, 2);
    settle(400);
    env.sink_mode = SINK_PULSE;
    env.sink_gap = 30;
    while (lines_taken < 60) @(posedge core_clk);
    env.sink_gap = 50;
    while (lines_taken < 110) @(posedge core_clk);
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 30;
    for (int t = 0; t < TILES; t++) wait_tile_done(t, 40000);
    check_errors_clear_all();

    step("random fab_ready over a longer stream");
    env.sink_percent = 15;
    for (int round = 0; round < 2; round++) begin
      arm_tile(0, 0, 20, FORMAT_BF16, 0, 26'($urandom));
      arm_tile(1, 20, 30, FORMAT_E4M3, 0, 26'($urandom));
      arm_tile(2, 50, 3, FORMAT_BF16, 0, 26'($urandom));
      arm_tile(3, 53, 40, FORMAT_E5M2, 0, 26'($urandom));
      stream_tile(0, 20, 3);
      stream_tile(20, 30, 2);
      stream_tile(50, 3, 6);
      stream_tile(53, 40, 2);
      for (int t = 0; t < 4; t++) wait_tile_done(t, 40000);
    end
    check_errors_clear_all();
  endtask

  // Registers

  access_t batch [$];

  task automatic batch_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2);
    access_t access;
    access_begin(access, write, address, wdata, size, trans);
    batch.push_back(access);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    logic [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h024, 12'h080, 12'h0FC, 12'h200, 12'h204, 12'h21C, 12'h400,
                                 12'h7FC, 12'h800, 12'hFFC};
    env.sink_mode = SINK_ALWAYS;
    ahb.idle_noise = 1;

    step("reset values everywhere");
    read_all_registers();
    peek(REG_STATUS);
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);

    step("read-write fields");
    for (int k = 0; k < 3; k++) begin
      logic [31:0] pattern = (k == 0) ? 32'hFFFFFFFF : (k == 1) ? 32'h0 : $urandom;
      write_reg(REG_CONTROL, pattern & 32'hFFFFFFFE);
      write_reg(REG_SPARE0, pattern);
      write_reg(REG_SPARE1, pattern ^ 32'h5A5A5A5A);
      for (int t = 0; t < TILES; t++) begin
        write_reg(tile_reg(t, TILE_ROWS), pattern ^ 32'(t));
        write_reg(tile_reg(t, TILE_FORMAT), pattern + 32'(t));
        write_reg(tile_reg(t, TILE_LINE_BASE), ~pattern ^ 32'(t << 3));
      end
      read_all_registers();
    end

    step("read-only words ignore writes with OKAY; TILE_CONTROL reads zero");
    write_reg(REG_ID, $urandom);
    write_reg(REG_STATUS, $urandom);
    write_reg(REG_ERROR_INFO, $urandom);
    for (int t = 0; t < TILES; t++) begin
      write_reg(tile_reg(t, TILE_STATE), $urandom | 32'h1);
      write_reg(tile_reg(t, TILE_LINES), $urandom);
      write_reg(tile_reg(t, TILE_ABSMAX), $urandom);
      write_reg(tile_reg(t, TILE_RESERVED), $urandom);
      write_reg(tile_reg(t, TILE_CONTROL), 32'h0);
      write_reg(tile_reg(t, TILE_CONTROL), 32'hFFFFFFFC);
      write_reg(tile_reg(t, TILE_CONTROL), 32'h2);
      write_reg(tile_reg(t, TILE_CONTROL), 32'h3);
    end
    write_reg(REG_ERROR, 32'hFFFFFFFF);
    read_all_registers();
    peek(REG_STATUS);
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);

    step("other sizes, unaligned and unmapped addresses get ERROR and change nothing");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_access(1, REG_SPARE0, $urandom, unused, response, 3'(size));
        reg_access(0, REG_SPARE0, 0, unused, response, 3'(size));
        reg_access(1, tile_reg(3, TILE_CONTROL), 32'h1, unused, response, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      reg_access(1, REG_SPARE1 + 12'(offset), $urandom, unused, response);
      reg_access(0, REG_SPARE1 + 12'(offset), 0, unused, response);
      reg_access(1, tile_reg(2, TILE_CONTROL) + 12'(offset), 32'h1, unused, response);
    end
    reg_access(1, REG_SPARE0 + 12'd2, $urandom, unused, response, 3'd1);
    reg_access(0, REG_SPARE0 + 12'd1, 0, unused, response, 3'd0);
    for (int k = 0; k < 20; k++) unmapped.push_back(12'h200 + 12'($urandom_range(12'hDFF)));
    foreach (unmapped[i]) begin
      logic [11:0] address = {unmapped[i][11:2], 2'b00};
      reg_access(1, address, $urandom, unused, response);
      reg_access(0, address, 0, unused, response);
    end
    read_all_registers();

    step("back-to-back transfers, IDLE and BUSY with hsel, SEQ, and another slave holding hready low");
    ahb.pipelined = 1;
    for (int k = 0; k < 4; k++) begin
      batch_access(1, REG_SPARE0, $urandom);
      batch_access(0, REG_SPARE0, 0);
      batch_access(0, REG_ID, 0);
      batch_access(1, 12'h300, $urandom);
      batch_access(0, REG_SPARE1, 0, 3'd2, 2'd3);
      batch_access(1, REG_SPARE1, $urandom, 3'd2, 2'd3);
      batch_access(0, 12'h020, 0);
      batch_access(0, REG_SPARE1, 0);
      batch_access(0, REG_SPARE0, 0, 3'd2, 2'd0);
      batch_access(0, REG_SPARE0, 0, 3'd2, 2'd1);
      batch_access(1, tile_reg(k, TILE_LINE_BASE), $urandom);
      void'(ahb.submit(0, 12'h000, 0, 3'd2, 2'd2, 0, 0, 1 + k));
      batch_access(0, tile_reg(k, TILE_LINE_BASE), 0);
      void'(ahb.submit(1, REG_SPARE0, $urandom, 3'd2, 2'd2, 0, 0, 3));
      batch_access(0, REG_ID, 0);
      while (batch.size() > 0) begin
        access_t access = batch.pop_front();
        ahb_result_t result;
        ahb.collect(access.id, result);
        access_end(access, result);
      end
    end
    ahb.pipelined = 0;
    read_all_registers();

    step("STATUS and tile results");
    arm_tile(2, 20, 4, FORMAT_BF16, 0, 26'($urandom));
    for (int r = 20; r < 24; r++) feed(r, 1, 0, random_row());
    settle();
    peek(REG_STATUS);
    peek(tile_reg(2, TILE_STATE));
    peek(tile_reg(2, TILE_LINES));
    close_open_rows(20, 4);
    wait_tile_done(2);
    settle();
    peek(REG_STATUS);

    step("an arm clears the tile's LINES and ABSMAX, for every tile");
    for (int t = 0; t < TILES; t++) begin
      arm_tile(t, 16 * t, 3, t % 3, 0, 26'($urandom));
      stream_tile(16 * t, 3, 2);
      wait_tile_done(t);
      check(model.tile_absmax_reg[t] != 0 && model.tile_lines_reg[t] != 0,
            $sformatf("tile %0d finished with no results to clear", t));
      arm_tile(t, 16 * t, 3, (t + 1) % 3, 0, 26'($urandom));
      peek(tile_reg(t, TILE_LINES));
      peek(tile_reg(t, TILE_ABSMAX));
      stream_tile(16 * t, 3, 1);
      wait_tile_done(t);
    end

    step("HOLD keeps mxu_row_ready low");
    arm_tile(3, 40, 8, FORMAT_E5M2, 0, 26'($urandom));
    hold_possible = 1;
    write_reg(REG_CONTROL, 32'h1);
    core_cycles(3);
    expect_ready_low = 1;
    for (int r = 40; r < 48; r++) env.push(r, 1, 0, random_row());
    core_cycles(200);
    check(env.pending() > 0, "rows were taken while CONTROL.HOLD was set");
    peek(REG_CONTROL);
    expect_ready_low = 0;
    write_reg(REG_CONTROL, 32'h0);
    core_cycles(4);
    hold_possible = 0;
    for (int r = 40; r < 48; r++) feed(r, 0, 1, random_row());
    wait_tile_done(3);
    write_reg(REG_SPARE1, 32'h1);
    write_reg(REG_SPARE1, 32'hFFFFFFFE);
    read_all_registers();
    peek(REG_STATUS);
    check_errors_clear_all();
    ahb.idle_noise = 0;
  endtask

  // Resets

  bit traffic_stop = 0;
  bit ahb_stop = 0;
  bit ahb_busy = 0;

  task automatic stream_until_stopped(int base, int count, int passes);
    for (int p = 0; p < passes; p++)
      for (int r = 0; r < count; r++) begin
        if (traffic_stop) return;
        feed(base + r, p == 0, p == passes - 1, random_row());
      end
  endtask

  task automatic ahb_background();
    ahb_busy = 1;
    while (!ahb_stop) begin
      case ($urandom_range(4))
        0: peek(REG_ID);
        1: write_reg(REG_SPARE0, $urandom);
        2: peek(REG_SPARE0);
        3: write_reg(REG_SPARE1, $urandom);
        default: peek(REG_SPARE1);
      endcase
    end
    ahb_busy = 0;
  endtask

  task automatic random_tiles(int tiles);
    for (int t = 0; t < tiles; t++) arm_tile(t, 20 * t, 3 + int'($urandom_range(16)), int'($urandom_range(2)),
                                             int'($urandom_range(6)) - 3, 26'($urandom));
  endtask

  task automatic traffic_start(int tiles, int passes);
    traffic_stop = 0;
    ahb_stop = 0;
    fork
      for (int t = 0; t < tiles; t++) stream_until_stopped(model.tile_base[t], model.tile_count[t], passes);
      ahb_background();
    join_none
  endtask

  task automatic traffic_halt();
    traffic_stop = 1;
    ahb_stop = 1;
    while (ahb_busy) @(posedge fabric_clk);
    core_cycles(2);
    env.flush();
  endtask

  // A row offered in the cycle that starts at E3 of core_clk is taken at E4
  task automatic row_at_e3(int row);
    longint taken_before;
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    env.flush();
    taken_before = env.rows_taken;
    env.push(row, 1, 1, random_row());
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    check(env.rows_taken == taken_before + 1, "a row offered in the cycle that starts at E3 was not taken at E4");
  endtask

  task automatic finish_normally();
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 70;
    random_tiles(4);
    for (int t = 0; t < 4; t++) stream_tile(model.tile_base[t], model.tile_count[t], 2 + t);
    for (int t = 0; t < 4; t++) wait_tile_done(t);
    check_errors_clear_all();
  endtask

  task automatic test_reset_core();
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 70;
    step("every tile DONE with results, then a core reset");
    for (int t = 0; t < TILES; t++) arm_tile(t, 16 * t, 3, t % 3, 0, 26'($urandom));
    for (int t = 0; t < TILES; t++) stream_tile(16 * t, 3, 2);
    for (int t = 0; t < TILES; t++) begin
      wait_tile_done(t);
      check(model.tile_absmax_reg[t] != 0, $sformatf("tile %0d finished with ABSMAX zero", t));
    end
    core_reset_pulse();
    fabric_cycles(8);
    read_all_registers();
    peek(REG_STATUS);
    for (int k = 1; k <= 8; k++) begin
      longint start;
      access_t access;
      ahb_result_t result;
      // a tile with results, which the reset must clear
      int done_tile = 3 + (k % 5);
      arm_tile(done_tile, 100, 3, k % 3, 1, 26'($urandom));
      stream_tile(100, 3, 1);
      wait_tile_done(done_tile);
      random_tiles(3);
      traffic_start(3, 6);
      core_cycles(100 + int'($urandom_range(300)));
      assert_core_reset();
      start = core_cycle;
      traffic_halt();
      write_reg(REG_SPARE0, $urandom);
      while (core_cycle - start < 18) @(posedge core_clk);
      mid_fabric_cycle();
      access_begin(access, 1, REG_SPARE1, $urandom, 3'd2, 2'd2, ahb.edge_count + k);
      release_core_reset();
      if (k % 2 == 1) row_at_e3(5 + k);
      ahb.collect(access.id, result);
      access_end(access, result);
      check(result.address_edge == core_release_edges[$] + k - 1,
            $sformatf("bench: the access meant for fabric cycle %0d after the core reset came at %0d", k,
                      result.address_edge - core_release_edges[$] + 1));
      if (k >= 7) check(result.response == RESP_OKAY, $sformatf("AHB write in fabric cycle %0d after core reset: ERROR", k));
      $display("reset_core: access in fabric cycle %0d after the release: %s", k,
               result.response == RESP_OKAY ? "performed" : "ERROR");
      fabric_cycles(8);
      read_all_registers();
      peek(REG_STATUS);
      settle();
      peek(REG_ERROR);
      peek(REG_ERROR_INFO);
      write_reg(REG_ERROR, 32'hF);
    end
    finish_normally();
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 80;
    random_tiles(4);
    traffic_stop = 0;
    fork
      for (int t = 0; t < 4; t++) stream_until_stopped(model.tile_base[t], model.tile_count[t], 40);
    join_none
    for (int k = 0; k < 12; k++) begin
      access_t access;
      ahb_result_t result;
      longint release_edge;
      realtime delay = fabric_period * $urandom_range(12) + 0.1 + 0.01 * $urandom_range(180);
      write_reg(tile_reg(7, TILE_LINE_BASE), $urandom);
      align_clocks();
      case (k % 3)
        0: access_begin(access, 1, REG_SPARE0, $urandom);
        1: access_begin(access, 1, tile_reg(7, TILE_LINE_BASE), $urandom);
        default: access_begin(access, 0, tile_reg(0, TILE_ROWS), 0);
      endcase
      #(delay);
      clear_of_edges();
      fabric_rst_n = 0;
      #23.0;
      clear_of_edges();
      fabric_rst_n = 1;
      release_edge = ahb.edge_count + 1;
      ahb.collect(access.id, result);
      access_end(access, result);
      access_begin(access, 0, REG_SPARE1, 0);
      ahb.collect(access.id, result);
      access_end(access, result);
      check(result.address_edge == release_edge + 2, $sformatf("first access after the fabric reset at E%0d, not E3",
                                                               result.address_edge - release_edge + 1));
      check(result.response == RESP_OKAY, "access at E3 after the fabric reset got ERROR");
      peek(REG_SPARE0);
      peek(tile_reg(7, TILE_LINE_BASE));
      peek(tile_reg(0, TILE_ROWS));
      peek(REG_CONTROL);
      for (int t = 0; t < 4; t++) peek(tile_reg(t, TILE_STATE));
    end

    step("fabric_rst_n asserted between two edges while a write to SPARE0 waits, held for 16 core cycles");
    begin
      access_t access;
      ahb_result_t result;
      longint release_edge;
      align_clocks();
      access_begin(access, 1, REG_SPARE0, $urandom);
      while (!(ahb.data_valid && ahb.waits >= 2)) @(posedge fabric_clk);
      mid_fabric_cycle();
      check(!ahb_hreadyout, "bench: the write to SPARE0 was not in its wait states when fabric_rst_n fell");
      fabric_rst_n = 0;
      #(16 * core_period);
      clear_of_edges();
      fabric_rst_n = 1;
      release_edge = ahb.edge_count + 1;
      ahb.collect(access.id, result);
      access_end(access, result);
      access_begin(access, 0, REG_SPARE1, 0);
      ahb.collect(access.id, result);
      access_end(access, result);
      check(result.address_edge == release_edge + 2 && result.response == RESP_OKAY,
            "the access at E3 after the fabric reset in a write's wait states was not performed");
      peek(REG_SPARE0);
    end

    for (int t = 0; t < 4; t++) wait_tile_done(t, 60000);
    traffic_stop = 1;
    check_errors_clear_all();
  endtask

  // With the synchronizers bypassed the logic runs from E1: a row offered in the cycle that starts at E1 is taken
  task automatic row_at_e1(int row);
    longint taken_before;
    env.flush();
    taken_before = env.rows_taken;
    env.push(row, 1, 1, random_row());
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    check(env.rows_taken == taken_before + 1, "scan_mode: a row offered in the cycle that starts at E1 was not taken at E2");
  endtask

  task automatic scan_mode_resets();
    longint start;
    logic [31:0] unused;
    int response;
    step("scan_mode with scan_en low: a core reset during traffic, accesses while it is asserted, a row at E1");
    settle();
    clear_of_edges();
    scan_mode = 1;
    core_cycles(4);
    env.sink_mode = SINK_RANDOM;
    env.sink_percent = 60;
    random_tiles(2);
    traffic_start(2, 4);
    core_cycles(150);
    assert_core_reset();
    start = core_cycle;
    traffic_halt();
    for (int k = 0; k < 3; k++) begin
      reg_access(k != 1, (k == 2) ? REG_ID : REG_SPARE0, $urandom, unused, response);
      check(response == RESP_ERROR, "scan_mode: an AHB access while core_rst_n is asserted did not get ERROR");
    end
    while (core_cycle - start < 18) @(posedge core_clk);
    #0.2;
    release_core_reset();
    row_at_e1(9);
    fabric_cycles(8);
    read_all_registers();
    settle();
    peek(REG_ERROR);
    peek(REG_ERROR_INFO);
    write_reg(REG_ERROR, 32'hF);

    step("scan_mode with scan_en low: accesses sampled at E1 after a fabric reset");
    for (int k = 0; k < 4; k++) begin
      access_t access;
      ahb_result_t result;
      longint release_edge;
      write_reg(REG_SPARE0, $urandom);
      clear_of_edges();
      fabric_rst_n = 0;
      #(17.0 + 0.7 * k);
      mid_fabric_cycle();
      ahb.reset_bypass = 1;
      fabric_rst_n = 1;
      release_edge = ahb.edge_count + 1;
      if (k % 2 == 0) access_begin(access, 1, REG_SPARE0, $urandom);
      else access_begin(access, 0, REG_SPARE0, 0);
      ahb.collect(access.id, result);
      access_end(access, result);
      ahb.reset_bypass = 0;
      check(result.address_edge == release_edge && result.response == RESP_OKAY,
            $sformatf("scan_mode: the access meant for E1 after the fabric reset came at E%0d with response %0d",
                      result.address_edge - release_edge + 1, result.response));
      peek(REG_SPARE0);
    end
    fabric_cycles(4);
    clear_of_edges();
    scan_mode = 0;
    core_cycles(4);
    finish_normally();
  endtask

  task automatic test_reset_both();
    for (int k = 0; k < 3; k++) begin
      access_t access;
      ahb_result_t result;
      longint release_edge;
      env.sink_mode = SINK_RANDOM;
      env.sink_percent = 50 + 20 * k;
      random_tiles(2 + k);
      traffic_start(2 + k, 3 + k);
      core_cycles(50 + int'($urandom_range(550)));
      clear_of_edges();
      core_rst_n = 0;
      fabric_rst_n = 0;
      core_assert_edges.push_back(ahb.edge_count + 1);
      model.reset();
      env.flush();
      #0.05;
      check(!mxu_row_ready && !fab_valid, "mxu_row_ready or fab_valid high after both resets were asserted");
      traffic_stop = 1;
      ahb_stop = 1;
      #(16 * core_period - 0.05);
      core_rst_n = 1;
      fabric_rst_n = 1;
      core_release_edges.push_back(ahb.edge_count + 1);
      release_edge = ahb.edge_count + 1;
      env.flush();
      access_begin(access, 1, REG_SPARE0, $urandom);
      row_at_e3(70);
      ahb.collect(access.id, result);
      access_end(access, result);
      check(result.address_edge == release_edge + 2, "first access after both resets was not sampled at E3");
      while (ahb_busy) @(posedge fabric_clk);
      fabric_cycles(8);
      read_all_registers();
      settle();
      peek(REG_STATUS);
      peek(REG_ERROR);
      peek(REG_ERROR_INFO);
      write_reg(REG_ERROR, 32'hF);
      finish_normally();
    end
    scan_mode_resets();
  endtask

  task automatic test_reset_ahb();
    int length [2];
    write_reg(REG_SPARE0, 32'h1);
    length[1] = int'(env.last_result.end_edge - env.last_result.address_edge);
    peek(REG_SPARE0);
    length[0] = int'(env.last_result.end_edge - env.last_result.address_edge);
    $display("reset_ahb: a read takes %0d and a write %0d fabric cycles", length[0], length[1]);
    for (int domain = 0; domain < 2; domain++)
      for (int write = 0; write < 2; write++)
        for (int offset = -1; offset <= length[write] + 1; offset++)
          for (int sub = 0; sub < 2; sub++) begin
            access_t access;
            ahb_result_t result;
            logic [31:0] old_spare0 = $urandom;
            logic [31:0] spare1 = $urandom;
            longint release_edge;
            write_reg(REG_SPARE0, old_spare0);
            write_reg(REG_SPARE1, spare1);
            write_reg(tile_reg(7, TILE_LINE_BASE), $urandom);
            align_clocks();
            if (write) access_begin(access, 1, REG_SPARE0, $urandom);
            else access_begin(access, 0, REG_SPARE1, 0);
            #(fabric_period * (offset + 1) + (sub ? 1.3 : 0.35));
            if (domain == 0) begin
              assert_core_reset();
              core_cycles(18);
              #0.3;
              release_core_reset();
              release_edge = core_release_edges[$];
            end else begin
              clear_of_edges();
              fabric_rst_n = 0;
              #23.0;
              clear_of_edges();
              fabric_rst_n = 1;
              release_edge = ahb.edge_count + 1;
            end
            ahb.collect(access.id, result);
            model_frozen = (domain == 0);
            access_end(access, result);
            model_frozen = 0;
            if (domain == 0 && !write && result.response == RESP_OKAY)
              check(result.rdata == spare1, $sformatf("read of SPARE1 around a core reset returned 0x%08h, not 0x%08h",
                                                      result.rdata, spare1));
            if (domain == 0) begin
              access_begin(access, 1, REG_SPARE1, $urandom, 3'd2, 2'd2, release_edge);
              ahb.collect(access.id, result);
              access_end(access, result);
              fabric_cycles(8);
            end else begin
              access_begin(access, 0, tile_reg(7, TILE_LINE_BASE), 0);
              ahb.collect(access.id, result);
              access_end(access, result);
              check(result.address_edge == release_edge + 2 && result.response == RESP_OKAY,
                    $sformatf("the access at E3 after the fabric reset was not performed: address phase at E%0d, response %0d",
                              result.address_edge - release_edge + 1, result.response));
            end
            peek(REG_SPARE0);
            peek(REG_SPARE1);
            peek(tile_reg(7, TILE_LINE_BASE));
            peek(REG_CONTROL);
            peek(tile_reg(6, TILE_ROWS));
          end
    finish_normally();
  endtask
