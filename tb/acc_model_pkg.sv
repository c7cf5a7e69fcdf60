// Row protocol, tile and register model of Kingman-ACC, and the bench's common steps
package acc_model_pkg;
  import acc_pkg::*;
  import acc_ref_pkg::*;

  typedef struct packed {
    logic [6:0] row;
    logic [4:0] kinds;
    bit definite;
    longint cycle;
  } error_event_t;

  class acc_model;
    // Rows
    int row_state [ROWS];
    int row_tile [ROWS];
    row_value_t row_value [ROWS];
    longint row_applied [ROWS];
    longint row_closed [ROWS];
    bit row_maybe [ROWS];
    int row_heir [ROWS];

    // A first pass held back until the test has read how it ended
    bit row_held [ROWS];
    longint held_cycle [ROWS];
    bit held_last [ROWS];
    logic [ROW_DATA_BITS-1:0] held_data [ROWS];
    bit held_valid [ROWS];

    // Tiles
    int tile_state [TILES];
    int tile_base [TILES];
    int tile_count [TILES];
    int tile_format [TILES];
    int tile_scale [TILES];
    logic [25:0] tile_line_base [TILES];
    bit tile_cancel_window [TILES];
    int tile_next_row [TILES];
    int tile_next_line [TILES];
    int tile_lines_offered [TILES];
    int tile_lines_taken [TILES];
    bit tile_complete [TILES];
    longint tile_all_taken [TILES];
    longint tile_pending_since [TILES];
    bit tile_sealed [TILES];
    bit tile_rows_left [TILES];
    absmax_t tile_absmax [TILES];
    logic [31:0] tile_lines_reg [TILES];
    logic [31:0] tile_absmax_reg [TILES];
    int drain_queue [$];
    int offered_tile;

    // Registers
    logic [11:0] shadow_addresses [$] = '{REG_CONTROL, REG_SPARE0, REG_SPARE1,
      12'h100, 12'h104, 12'h108, 12'h120, 12'h124, 12'h128, 12'h140, 12'h144, 12'h148, 12'h160, 12'h164, 12'h168,
      12'h180, 12'h184, 12'h188, 12'h1A0, 12'h1A4, 12'h1A8, 12'h1C0, 12'h1C4, 12'h1C8, 12'h1E0, 12'h1E4, 12'h1E8};
    logic [31:0] shadow [logic [11:0]];
    logic [31:0] alternative [logic [11:0]];

    // ERROR and ERROR_INFO
    bit error_set [5];
    bit error_maybe [5];
    int info_valid;
    bit info_clean;
    logic [10:0] info_candidates [$];
    bit clear_active;
    logic [3:0] clear_mask;
    error_event_t window_events [$];
    longint last_error_cycle;
    longint last_accept_cycle;

    // Counters for the summary
    int unsigned rows_accepted;
    int unsigned rows_applied;
    int unsigned rows_dropped [5];
    int unsigned lines_checked;
    int unsigned tiles_done;
    int unsigned tiles_cancelled;
    int unsigned reads_checked;
    int unsigned writes_checked;

    function new();
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < ROWS; r++) begin
        row_state[r] = ROW_IS_FREE;
        row_tile[r] = -1;
        row_applied[r] = -100;
        row_closed[r] = -100;
        row_maybe[r] = 0;
        row_heir[r] = -1;
        row_held[r] = 0;
        held_valid[r] = 0;
      end
      for (int t = 0; t < TILES; t++) begin
        tile_state[t] = STATE_IDLE;
        tile_cancel_window[t] = 0;
        tile_lines_offered[t] = 0;
        tile_lines_taken[t] = 0;
        tile_complete[t] = 0;
        tile_all_taken[t] = -1;
        tile_pending_since[t] = -1;
        tile_sealed[t] = 0;
        tile_rows_left[t] = 0;
        tile_lines_reg[t] = 0;
        tile_absmax_reg[t] = 0;
        tile_next_row[t] = 0;
        tile_next_line[t] = 0;
      end
      drain_queue.delete();
      offered_tile = -1;
      shadow.delete();
      alternative.delete();
      foreach (shadow_addresses[i]) shadow[shadow_addresses[i]] = 0;
      for (int k = 0; k < 5; k++) begin
        error_set[k] = 0;
        error_maybe[k] = 0;
      end
      info_valid = 0;
      info_clean = 1;
      info_candidates.delete();
      clear_active = 0;
      window_events.delete();
      last_error_cycle = -100;
      last_accept_cycle = -100;
    endfunction

    static function logic [31:0] writable_mask(logic [11:0] address);
      if (address == REG_CONTROL) return 32'h1;
      if (address == REG_SPARE0 || address == REG_SPARE1) return 32'hFFFFFFFF;
      if (address >= REG_TILE && address < 12'h200) begin
        case (address[4:0])
          5'(TILE_ROWS): return 32'h0000FF7F;
          5'(TILE_FORMAT): return 32'h0001FF03;
          5'(TILE_LINE_BASE): return 32'h03FFFFFF;
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    static function bit mapped(logic [11:0] address);
      return (address <= REG_SPARE1) || (address >= REG_TILE && address < 12'h200);
    endfunction

    function bit tile_all_lines_taken(int t);
      return tile_complete[t] && tile_lines_taken[t] == tile_lines_offered[t];
    endfunction

    // Row traffic

    function void record_error(longint cycle, int row, logic [4:0] kinds);
      bit definite = !kinds[0];
      int single = -1;
      int count = 0;
      for (int k = 1; k <= 4; k++)
        if (kinds[k]) begin
          count++;
          single = k;
        end
      last_error_cycle = cycle;
      for (int k = 1; k <= 4; k++)
        if (kinds[k]) begin
          if (definite && count == 1) error_set[k] = 1;
          else error_maybe[k] = 1;
        end
      if (info_valid != 1) begin
        for (int k = 1; k <= 4; k++)
          if (kinds[k]) info_candidates.push_back({3'(k), 1'b0, 7'(row)});
        info_valid = definite ? 1 : 2;
      end
      if (clear_active) window_events.push_back('{row: 7'(row), kinds: kinds, definite: definite, cycle: cycle});
    endfunction

    function void accept(longint cycle, int row, bit first, bit last, logic [ROW_DATA_BITS-1:0] data);
      int t = row_tile[row];
      bit unmapped = 0;
      bit unmapped_maybe = 0;
      int kind = 0;
      logic [4:0] kinds;

      rows_accepted++;
      last_accept_cycle = cycle;
      if (row_held[row] && first) begin
        if (held_valid[row]) fail($sformatf("bench: a second first pass to held row %0d", row));
        held_valid[row] = 1;
        held_cycle[row] = cycle;
        held_last[row] = last;
        held_data[row] = data;
        return;
      end
      if (t < 0 || tile_state[t] != STATE_ARMED) unmapped = 1;
      else begin
        if (tile_cancel_window[t]) unmapped_maybe = 1;
        if (row_state[row] == ROW_IS_CLOSED && cycle - row_closed[row] > 6) unmapped_maybe = 1;
      end

      if (unmapped) kinds = 5'b00010;
      else begin
        if (cycle - row_applied[row] <= 2) kind = KIND_RECUR;
        else if (first && row_state[row] != ROW_IS_FREE) kind = KIND_FIRST_NOT_FREE;
        else if (!first && row_state[row] != ROW_IS_ACCUM) kind = KIND_PASS_NOT_ACCUM;
        kinds = 5'(1 << kind);
        if (unmapped_maybe) kinds[KIND_UNMAPPED] = 1;
      end

      if (kinds[0]) begin
        rows_applied++;
        row_value[row] = row_update(row_value[row], first, data);
        row_applied[row] = cycle;
        if (kinds != 5'b00001) row_maybe[row] = 1;
        if (last) begin
          row_state[row] = ROW_IS_CLOSED;
          row_closed[row] = cycle;
          tile_absmax[t] = absmax_fold(tile_absmax[t], row_value[row]);
        end else
          row_state[row] = ROW_IS_ACCUM;
      end
      if (kinds != 5'b00001) begin
        for (int k = 1; k <= 4; k++) if (kinds[k]) rows_dropped[k]++;
        record_error(cycle, row, kinds);
      end
    endfunction

    // The held pass was applied (kind 0) or dropped with the given kind
    function void release_held(int row, int kind);
      int t = row_tile[row];
      row_held[row] = 0;
      if (!held_valid[row]) return;
      held_valid[row] = 0;
      if (kind != 0) begin
        rows_dropped[kind]++;
        record_error(held_cycle[row], row, 5'(1 << kind));
        return;
      end
      if (t < 0 || tile_state[t] != STATE_ARMED || row_state[row] != ROW_IS_FREE) begin
        fail($sformatf("bench: held pass to row %0d applied outside the case it was held for", row));
        return;
      end
      rows_applied++;
      row_value[row] = row_update(row_value[row], 1, held_data[row]);
      row_applied[row] = held_cycle[row];
      row_state[row] = held_last[row] ? ROW_IS_CLOSED : ROW_IS_ACCUM;
      if (held_last[row]) begin
        row_closed[row] = held_cycle[row];
        tile_absmax[t] = absmax_fold(tile_absmax[t], row_value[row]);
      end
    endfunction

    // Lines on the fabric port

    function void retire(int t);
      foreach (drain_queue[i])
        if (drain_queue[i] == t) begin
          if (tile_next_line[t] != 0) fail($sformatf("tile %0d stopped in the middle of a row", t));
          drain_queue.delete(i);
          break;
        end
    endfunction

    function void line_offered(longint cycle, int tile, logic [25:0] address, bit last, logic [LINE_BITS-1:0] data);
      int head;
      int offset;
      int row;
      int line;
      int per_row;
      logic [LINE_BITS-1:0] expected;
      logic [25:0] expected_address;
      bit expected_last;

      lines_checked++;
      offered_tile = -1;
      forever begin
        if (drain_queue.size() == 0) begin
          fail($sformatf("line of tile %0d at 0x%07h with no tile waiting to drain", tile, address));
          return;
        end
        head = drain_queue[0];
        if (head == tile) break;
        if ((tile_state[head] == STATE_CANCELLING || tile_cancel_window[head]) && tile_next_line[head] == 0) begin
          drain_queue.pop_front();
          continue;
        end
        fail($sformatf("line of tile %0d at 0x%07h while tile %0d (row %0d) drains first", tile, address, head,
                       tile_base[head] + tile_next_row[head]));
        return;
      end
      if (tile_sealed[head]) fail($sformatf("line of tile %0d after the tile read CANCELLED", head));
      offset = tile_next_row[head];
      line = tile_next_line[head];
      row = tile_base[head] + offset;
      per_row = lines_per_row(tile_format[head]);
      if (line == 0 && row_state[row] != ROW_IS_CLOSED)
        fail($sformatf("tile %0d drains row %0d, whose last pass was never applied", head, row));
      expected_address = tile_line_base[head] + 26'(offset * per_row + line);
      expected_last = (offset == tile_count[head] - 1) && (line == per_row - 1);
      expected = row_line(row_value[row], tile_format[head], tile_scale[head], line);
      check(address == expected_address, $sformatf("tile %0d row %0d line %0d: fab_addr 0x%07h, expected 0x%07h",
                                                   head, row, line, address, expected_address));
      check(last == expected_last, $sformatf("tile %0d row %0d line %0d: fab_last %0d, expected %0d", head, row, line,
                                             last, expected_last));
      if (data !== expected) begin
        string text = "";
        for (int c = 0; c < 64; c++)
          if (tile_format[head] == FORMAT_BF16) begin
            if (c < 32 && data[16*c+:16] !== expected[16*c+:16] && text.len() < 200)
              text = {text, $sformatf(" col %0d: 0x%04h/0x%04h", 32 * line + c, data[16*c+:16], expected[16*c+:16])};
          end else if (data[8*c+:8] !== expected[8*c+:8] && text.len() < 200)
            text = {text, $sformatf(" col %0d: 0x%02h/0x%02h", c, data[8*c+:8], expected[8*c+:8])};
        fail($sformatf("tile %0d row %0d line %0d format %0d scale %0d: data differs (got/expected)%s", head, row, line,
                       tile_format[head], tile_scale[head], text));
      end
      check_count++;
      if (line == 0) begin
        row_state[row] = ROW_IS_DRAINED;
        row_tile[row] = -1;
      end
      tile_lines_offered[head]++;
      offered_tile = head;
      if (tile_pending_since[head] < 0) tile_pending_since[head] = cycle;
      if (line + 1 < per_row) tile_next_line[head] = line + 1;
      else begin
        if (row_heir[row] >= 0) begin
          row_state[row] = ROW_IS_FREE;
          row_tile[row] = row_heir[row];
          row_heir[row] = -1;
          row_maybe[row] = 0;
        end
        tile_next_line[head] = 0;
        tile_next_row[head] = offset + 1;
        if (offset + 1 == tile_count[head]) begin
          tile_complete[head] = 1;
          void'(drain_queue.pop_front());
        end
      end
    endfunction

    function void line_taken(longint cycle);
      int t = offered_tile;
      if (t < 0) return;
      tile_lines_taken[t]++;
      tile_pending_since[t] = -1;
      if (tile_complete[t] && tile_lines_taken[t] == tile_lines_offered[t]) tile_all_taken[t] = cycle;
    endfunction

    // Tile control

    function int arm_expect(int t);
      logic [31:0] rows = shadow[tile_reg(t, TILE_ROWS)];
      logic [31:0] format = shadow[tile_reg(t, TILE_FORMAT)];
      int base = int'(rows[6:0]);
      int count = int'(rows[15:8]);
      int result = EXPECT_OKAY;
      if (count < 3 || base + count > ROWS || format[1:0] == 2'd3) return EXPECT_ERROR;
      if (tile_state[t] == STATE_ARMED) return tile_all_lines_taken(t) ? EXPECT_EITHER : EXPECT_ERROR;
      if (tile_state[t] == STATE_CANCELLING) return EXPECT_EITHER;
      for (int r = base; r < base + count; r++) begin
        int owner = row_tile[r];
        if (owner >= 0 && tile_state[owner] == STATE_ARMED) begin
          if (row_state[r] == ROW_IS_CLOSED) result = EXPECT_EITHER;
          else return EXPECT_ERROR;
        end
        // A drained row has left its ARMED tile, and a cancelled tile's rows leave it a few cycles after the cancel
        for (int u = 0; u < TILES; u++)
          if (u != t && (tile_state[u] == STATE_ARMED || tile_state[u] == STATE_CANCELLING) &&
              r >= tile_base[u] && r < tile_base[u] + tile_count[u] &&
              !(tile_state[u] == STATE_ARMED && row_state[r] == ROW_IS_DRAINED && row_tile[r] < 0) &&
              !(tile_state[u] == STATE_CANCELLING && tile_rows_left[u]))
            result = EXPECT_EITHER;
      end
      return result;
    endfunction

    function void arm_apply(int t);
      logic [31:0] rows = shadow[tile_reg(t, TILE_ROWS)];
      logic [31:0] format = shadow[tile_reg(t, TILE_FORMAT)];
      retire(t);
      tile_state[t] = STATE_ARMED;
      tile_base[t] = int'(rows[6:0]);
      tile_count[t] = int'(rows[15:8]);
      tile_format[t] = int'(format[1:0]);
      tile_scale[t] = int'($signed(format[15:8]));
      tile_line_base[t] = shadow[tile_reg(t, TILE_LINE_BASE)][25:0];
      tile_cancel_window[t] = 0;
      tile_next_row[t] = 0;
      tile_next_line[t] = 0;
      tile_lines_offered[t] = 0;
      tile_lines_taken[t] = 0;
      tile_complete[t] = 0;
      tile_all_taken[t] = -1;
      tile_pending_since[t] = -1;
      tile_sealed[t] = 0;
      tile_rows_left[t] = 0;
      tile_absmax[t] = '0;
      tile_lines_reg[t] = 0;
      tile_absmax_reg[t] = 0;
      // A row armed between its drain and the drain's line joins the new tile once the line is seen
      for (int r = tile_base[t]; r < tile_base[t] + tile_count[t]; r++)
        if (row_tile[r] >= 0 && row_tile[r] != t && row_state[r] == ROW_IS_CLOSED)
          row_heir[r] = t;
        else begin
          row_state[r] = ROW_IS_FREE;
          row_tile[r] = t;
          row_maybe[r] = 0;
        end
      drain_queue.push_back(t);
    endfunction

    function void cancel_begin(int t);
      if (tile_state[t] == STATE_ARMED) tile_cancel_window[t] = 1;
    endfunction

    function void cancel_end(int t);
      if (!tile_cancel_window[t]) return;
      tile_cancel_window[t] = 0;
      tile_state[t] = STATE_CANCELLING;
      for (int r = tile_base[t]; r < tile_base[t] + tile_count[t]; r++)
        if (row_tile[r] == t) row_tile[r] = -1;
    endfunction

    // Reads of tile results

    function void observe_state(int t, logic [31:0] value, longint start, longint finish);
      int state = int'(value);
      bit allowed;
      bit taken = tile_all_lines_taken(t) && tile_all_taken[t] <= finish;
      case (tile_state[t])
        STATE_ARMED: allowed = (state == STATE_ARMED) || (state == STATE_DONE && taken);
        STATE_CANCELLING: allowed = (state == STATE_CANCELLING) || (state == STATE_CANCELLED) ||
                                    (state == STATE_DONE && taken);
        default: allowed = (state == tile_state[t]);
      endcase
      check(allowed, $sformatf("TILE_STATE of tile %0d reads 0x%08h, model state %0d (lines %0d of %0d taken)", t,
                               value, tile_state[t], tile_lines_taken[t], tile_lines_offered[t]));
      if (!allowed) return;
      // the read was performed a whole AHB round trip after the cancel, when every update of the tile was written
      if (state == STATE_CANCELLING) tile_rows_left[t] = 1;
      if (state == STATE_DONE && tile_state[t] != STATE_DONE) begin
        tile_state[t] = STATE_DONE;
        tile_lines_reg[t] = 32'(tile_lines_taken[t]);
        tile_absmax_reg[t] = absmax_value(tile_absmax[t]);
        tiles_done++;
      end
      if (state == STATE_CANCELLED && tile_state[t] != STATE_CANCELLED) begin
        if (tile_pending_since[t] >= 0 && tile_pending_since[t] < start)
          fail($sformatf("tile %0d reads CANCELLED while one of its lines still waits on fab_", t));
        retire(t);
        tile_state[t] = STATE_CANCELLED;
        tile_sealed[t] = 1;
        tile_lines_reg[t] = 0;
        tile_absmax_reg[t] = 0;
        tiles_cancelled++;
      end
    endfunction

    // Registers

    function int write_expect(logic [11:0] address, logic [31:0] data);
      int t = (int'(address) - int'(REG_TILE)) / 32;
      if (!mapped(address) || address[1:0] != 0) return EXPECT_ERROR;
      if (address >= REG_TILE) begin
        case (int'(address[4:0]))
          TILE_ROWS, TILE_FORMAT, TILE_LINE_BASE: begin
            if (tile_state[t] == STATE_ARMED) return tile_all_lines_taken(t) ? EXPECT_EITHER : EXPECT_ERROR;
            if (tile_state[t] == STATE_CANCELLING) return EXPECT_EITHER;
          end
          TILE_CONTROL: begin
            if (data[1:0] == 2'b11) return EXPECT_ERROR;
            if (data[0]) return arm_expect(t);
          end
          default: ;
        endcase
      end
      return EXPECT_OKAY;
    endfunction

    // Effect of a write that completed with OKAY
    function void write_apply(logic [11:0] address, logic [31:0] data);
      int t = (int'(address) - int'(REG_TILE)) / 32;
      writes_checked++;
      if (shadow.exists(address)) begin
        shadow[address] = data & writable_mask(address);
        alternative.delete(address);
      end else if (address >= REG_TILE && int'(address[4:0]) == TILE_CONTROL) begin
        if (data[0] && !data[1]) begin
          if (tile_state[t] == STATE_CANCELLING) retire(t);
          arm_apply(t);
        end
      end
    endfunction

    // A write whose outcome is not known (its fabric side was reset): reads may show either value
    function void write_maybe(logic [11:0] address, logic [31:0] data);
      if (shadow.exists(address)) alternative[address] = data & writable_mask(address);
    endfunction

    // Clearing ERROR while rows may raise errors: the performed cycle is not seen at the ports
    function void clear_begin(logic [3:0] mask);
      clear_active = 1;
      clear_mask = mask;
      window_events.delete();
    endfunction

    function void clear_end();
      bit outside_set = 0;
      bit outside_maybe = 0;
      clear_active = 0;
      for (int k = 1; k <= 4; k++)
        if (!clear_mask[k-1]) begin
          outside_set |= error_set[k];
          outside_maybe |= error_maybe[k];
        end
      for (int k = 1; k <= 4; k++)
        if (clear_mask[k-1]) begin
          bit seen = 0;
          foreach (window_events[i]) if (window_events[i].kinds[k]) seen = 1;
          error_set[k] = 0;
          error_maybe[k] = seen;
        end
      if (window_events.size() == 0) begin
        if (!outside_set && !outside_maybe) begin
          info_valid = 0;
          info_candidates.delete();
        end else if (!outside_set && info_valid == 1)
          info_valid = 2;
      end else if (!outside_set) begin
        info_valid = 2;
        foreach (window_events[i])
          for (int k = 1; k <= 4; k++)
            if (window_events[i].kinds[k]) info_candidates.push_back({3'(k), 1'b0, window_events[i].row});
      end
      window_events.delete();
    endfunction

    function void check_error_read(logic [31:0] value, longint start);
      if (last_error_cycle > start - 12) begin
        fail("bench: ERROR was read while rows with errors were in flight");
        return;
      end
      check(value[31:4] == 0, $sformatf("ERROR reads 0x%08h: bits above 3 set", value));
      for (int k = 1; k <= 4; k++) begin
        check(!(error_set[k] && !value[k-1]), $sformatf("ERROR reads 0x%08h: bit %0d should be set", value, k - 1));
        check(!(value[k-1] && !error_set[k] && !error_maybe[k]),
              $sformatf("ERROR reads 0x%08h: bit %0d should be clear", value, k - 1));
        error_set[k] = value[k-1];
        error_maybe[k] = 0;
      end
    endfunction

    function void check_info_read(logic [31:0] value, longint start);
      bit found = 0;
      if (last_error_cycle > start - 12) begin
        fail("bench: ERROR_INFO was read while rows with errors were in flight");
        return;
      end
      check((value & 32'h7FFFF880) == 0, $sformatf("ERROR_INFO reads 0x%08h: unlisted bits set", value));
      if (info_valid == 1) check(value[31], $sformatf("ERROR_INFO reads 0x%08h: VALID should be set", value));
      if (info_valid == 0) check(!value[31], $sformatf("ERROR_INFO reads 0x%08h: VALID should be clear", value));
      if (info_clean && !value[31]) check(value == 0, $sformatf("ERROR_INFO reads 0x%08h after reset", value));
      if (value[31]) begin
        foreach (info_candidates[i]) if (info_candidates[i] == value[10:0]) found = 1;
        if (info_valid != 0) begin
          string text = "";
          foreach (info_candidates[i])
            text = {text, $sformatf(" row %0d kind %0d", info_candidates[i][6:0], info_candidates[i][10:8])};
          check(found, $sformatf("ERROR_INFO reads row %0d kind %0d; allowed:%s", value[6:0], value[10:8], text));
        end
        info_valid = 1;
        info_clean = 0;
        info_candidates.delete();
        info_candidates.push_back(value[10:0]);
      end else begin
        info_valid = 0;
        info_candidates.delete();
      end
    endfunction

    function void check_status_read(logic [31:0] value, longint start);
      bit busy_certain = 0;
      bit free_certain = 1;
      check(value[31:17] == 0, $sformatf("STATUS reads 0x%08h: unlisted bits set", value));
      for (int t = 0; t < TILES; t++) begin
        bit settled = !tile_cancel_window[t];
        if (tile_state[t] == STATE_ARMED && !tile_all_lines_taken(t) && settled) begin
          check(value[t] && !value[8+t], $sformatf("STATUS reads 0x%08h: tile %0d is ARMED", value, t));
        end else if (tile_state[t] == STATE_DONE) begin
          check(!value[t] && value[8+t], $sformatf("STATUS reads 0x%08h: tile %0d is DONE", value, t));
        end else if (tile_state[t] == STATE_IDLE || tile_state[t] == STATE_CANCELLED) begin
          check(!value[t] && !value[8+t], $sformatf("STATUS reads 0x%08h: tile %0d is idle or cancelled", value, t));
        end else if (tile_state[t] == STATE_CANCELLING) begin
          check(!value[8+t] || tile_all_lines_taken(t), $sformatf("STATUS reads 0x%08h: tile %0d DONE", value, t));
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (row_state[r] == ROW_IS_ACCUM && row_tile[r] >= 0) busy_certain = 1;
        if (row_state[r] == ROW_IS_ACCUM || row_state[r] == ROW_IS_CLOSED) free_certain = 0;
      end
      if (last_accept_cycle > start - 12) begin
        busy_certain = 0;
        free_certain = 0;
      end
      if (busy_certain) check(value[16], $sformatf("STATUS reads 0x%08h: BUSY should be set", value));
      if (free_certain) check(!value[16], $sformatf("STATUS reads 0x%08h: BUSY should be clear", value));
    endfunction

    // Check one read that completed with OKAY
    function void read_check(logic [11:0] address, logic [31:0] value, longint start, longint finish);
      int t = (int'(address) - int'(REG_TILE)) / 32;
      reads_checked++;
      if (shadow.exists(address)) begin
        bit good = (value == shadow[address]) || (alternative.exists(address) && value == alternative[address]);
        check(good, $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h%s", address, value, shadow[address],
                              alternative.exists(address) ? $sformatf(" or 0x%08h", alternative[address]) : ""));
        shadow[address] = value;
        alternative.delete(address);
        return;
      end
      case (address)
        REG_ID: check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
        REG_STATUS: check_status_read(value, start);
        REG_ERROR: check_error_read(value, start);
        REG_ERROR_INFO: check_info_read(value, start);
        default: begin
          case (int'(address[4:0]))
            TILE_CONTROL, TILE_RESERVED:
              check(value == 0, $sformatf("register 0x%03h reads 0x%08h, expected 0", address, value));
            TILE_STATE: observe_state(t, value, start, finish);
            TILE_LINES:
              if (tile_state[t] != STATE_ARMED && tile_state[t] != STATE_CANCELLING || !tile_all_lines_taken(t))
                check(value == tile_lines_reg[t], $sformatf("TILE_LINES of tile %0d reads %0d, expected %0d (state %0d)",
                                                            t, value, tile_lines_reg[t], tile_state[t]));
            TILE_ABSMAX:
              if (tile_state[t] != STATE_ARMED && tile_state[t] != STATE_CANCELLING || !tile_all_lines_taken(t))
                check(value == tile_absmax_reg[t], $sformatf("TILE_ABSMAX of tile %0d reads 0x%08h, expected 0x%08h",
                                                             t, value, tile_absmax_reg[t]));
            default: fail($sformatf("bench: read of 0x%03h has no model", address));
          endcase
        end
      endcase
    endfunction

    // Queries for the tests
    function bit drained_all();
      return drain_queue.size() == 0;
    endfunction

    function int tile_lines(int t);
      return tile_count[t] * lines_per_row(tile_format[t]);
    endfunction
  endclass

  typedef struct packed {
    bit bubble;
    logic [6:0] address;
    bit first;
    bit last;
    logic [ROW_DATA_BITS-1:0] data;
  } offer_t;

  typedef struct packed {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    longint not_before;
  } reg_request_t;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_PULSE = 3;

  // The steps live in a class because Verilator copies a module's tasks into every caller
  class acc_env;
    acc_model model;
    event core_tick;
    event fabric_tick;
    longint core_cycle = 0;
    bit line_waiting = 0;

    // rows for the matrix-unit driver
    offer_t rows [$];
    bit row_busy = 0;
    longint rows_taken = 0;

    // register requests, served by the bench module
    reg_request_t reg_requests [$];
    ahb_result_t reg_answers [int];
    int reg_next = 1;
    event reg_wake;
    event reg_answered;
    ahb_result_t last_result;

    // fabric sink
    int sink_mode = SINK_ALWAYS;
    int sink_percent = 70;
    int sink_gap = 40;

    function new(acc_model shared);
      model = shared;
    endfunction

    // Rows

    function int pending();
      return rows.size() + int'(row_busy);
    endfunction

    function void push(int row, bit first, bit last, logic [ROW_DATA_BITS-1:0] data);
      offer_t offer;
      offer.bubble = 0;
      offer.address = 7'(row);
      offer.first = first;
      offer.last = last;
      offer.data = data;
      rows.push_back(offer);
    endfunction

    function void push_bubbles(int count);
      offer_t offer = '0;
      offer.bubble = 1;
      repeat (count) rows.push_back(offer);
    endfunction

    function void flush();
      rows.delete();
      row_busy = 0;
    endfunction

    task core_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task fabric_cycles(int count);
      repeat (count) @(fabric_tick);
    endtask

    task feed(int row, bit first, bit last, logic [ROW_DATA_BITS-1:0] data);
      while (pending() >= 6) @(core_tick);
      push(row, first, last, data);
    endtask

    task feed_bubbles(int count);
      while (pending() >= 6) @(core_tick);
      push_bubbles(count);
    endtask

    task settle(int extra = 16);
      while (pending() > 0) @(core_tick);
      core_cycles(extra);
    endtask

    // Every pass of a tile, pass by pass and row by row
    task stream_tile(int base, int count, int passes, int low = -8, int high = 8);
      for (int p = 0; p < passes; p++)
        for (int r = 0; r < count; r++) feed(base + r, p == 0, p == passes - 1, random_row(low, high));
    endtask

    // Close every row of a range that the model still holds open, three cycles apart
    task close_open_rows(int base, int count);
      settle(4);
      for (int r = base; r < base + count; r++)
        if (model.row_tile[r] >= 0 && (model.row_state[r] == ROW_IS_ACCUM || model.row_state[r] == ROW_IS_FREE)) begin
          feed_bubbles(3);
          feed(r, model.row_state[r] == ROW_IS_FREE, 1, random_row());
        end
      settle(4);
    endtask

    // Registers

    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                    output logic [31:0] rdata, output int response, input logic [2:0] size = 3'd2,
                    input logic [1:0] trans = 2'd2, input longint not_before = 0);
      int id = reg_next++;
      reg_request_t request;
      request.id = id;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = size;
      request.trans = trans;
      request.not_before = not_before;
      reg_requests.push_back(request);
      ->reg_wake;
      while (!reg_answers.exists(id)) @(reg_answered);
      last_result = reg_answers[id];
      rdata = last_result.rdata;
      response = last_result.response;
      reg_answers.delete(id);
    endtask

    task write_reg(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      int response;
      reg_access(1, address, data, unused, response);
    endtask

    task read_reg(input logic [11:0] address, output logic [31:0] data);
      int response;
      reg_access(0, address, 0, data, response);
    endtask

    task peek(logic [11:0] address);
      logic [31:0] data;
      read_reg(address, data);
    endtask

    task arm_tile(int t, int base, int count, int format, int scale, logic [25:0] line_base, bit expect_armed = 1);
      write_reg(tile_reg(t, TILE_ROWS), {16'h0, 8'(count), 1'b0, 7'(base)});
      write_reg(tile_reg(t, TILE_FORMAT), {15'h0, 1'($urandom), 8'(scale), 6'h0, 2'(format)});
      write_reg(tile_reg(t, TILE_LINE_BASE), {6'h0, line_base});
      write_reg(tile_reg(t, TILE_CONTROL), 32'h1);
      if (expect_armed) check(model.tile_state[t] == STATE_ARMED, $sformatf("tile %0d was not armed", t));
    endtask

    // Wait until every line of the tile was taken, then poll until it reads DONE and check its results
    task wait_tile_done(int t, int limit = 20000, bit results = 1);
      longint start = core_cycle;
      if (model.tile_state[t] != STATE_ARMED) return;
      while (!model.tile_all_lines_taken(t)) begin
        @(core_tick);
        if (core_cycle - start > limit) begin
          fail($sformatf("tile %0d: %0d of %0d lines after %0d cycles (next row %0d)", t, model.tile_lines_taken[t],
                         model.tile_lines(t), limit, model.tile_base[t] + model.tile_next_row[t]));
          return;
        end
      end
      for (int poll = 0; poll < 40 && model.tile_state[t] == STATE_ARMED; poll++) peek(tile_reg(t, TILE_STATE));
      check(model.tile_state[t] == STATE_DONE, $sformatf("tile %0d never read DONE after its last line", t));
      if (results) begin
        peek(tile_reg(t, TILE_LINES));
        peek(tile_reg(t, TILE_ABSMAX));
      end
    endtask

    // Poll a cancelled tile until it reads CANCELLED or DONE
    task wait_tile_settled(int t, int limit = 20000);
      longint start = core_cycle;
      while (model.tile_state[t] == STATE_CANCELLING || model.tile_state[t] == STATE_ARMED) begin
        peek(tile_reg(t, TILE_STATE));
        if (core_cycle - start > limit) begin
          fail($sformatf("tile %0d never settled after its cancel", t));
          return;
        end
      end
      peek(tile_reg(t, TILE_LINES));
      peek(tile_reg(t, TILE_ABSMAX));
    endtask

    task wait_all_drained(int limit = 40000);
      longint start = core_cycle;
      while (!model.drained_all() || line_waiting) begin
        @(core_tick);
        if (core_cycle - start > limit) begin
          fail($sformatf("lines still expected after %0d cycles (tile %0d first)", limit, model.drain_queue[0]));
          return;
        end
      end
    endtask

    task check_errors_clear_all();
      peek(REG_ERROR);
      peek(REG_ERROR_INFO);
      write_reg(REG_ERROR, 32'hF);
      peek(REG_ERROR);
      peek(REG_ERROR_INFO);
    endtask

    task read_all_registers();
      peek(REG_ID);
      peek(REG_CONTROL);
      peek(REG_SPARE0);
      peek(REG_SPARE1);
      for (int t = 0; t < TILES; t++)
        for (int offset = 0; offset < 32; offset += 4) peek(tile_reg(t, offset));
    endtask
  endclass

  acc_env env;

endpackage
