-- Row-state, drain and cancel protocol between sequencer, banks and readout

const
  ROWS: 2;
  TILES: 2;
  PASSES: 3;
  LINES: 4;
  CREDITS: 2;
  STREAM: 5;

type
  row_t: 0..ROWS-1;
  tile_t: 0..TILES-1;
  pass_t: 0..PASSES;
  line_count_t: 0..LINES;
  tile_lines_t: 0..2*ROWS;
  format_lines_t: 1..2;

  row_state_t: enum { FREE, ACCUM, CLOSING, FINISHED };
  tile_state_t: enum { IDLE, ARMED, CANCELLING, DONE, CANCELLED };

  pass_rec: record
    first: boolean;
    last: boolean;
  end;

  -- stored and accepted count passes since the first pass
  row_rec: record
    state: row_state_t;
    accepted: pass_t;
    stored: pass_t;
    pending: pass_t;
    queue: array [0..PASSES-1] of pass_rec;
  end;

  -- rows low..high still belong to the tile while mapped is set
  tile_rec: record
    state: tile_state_t;
    mapped: boolean;
    low: row_t;
    high: row_t;
    lines: format_lines_t;
    expected: tile_lines_t;
    sent: tile_lines_t;
    marked: boolean;
  end;

  -- one drain tag with its block, or a cancel marker
  entry_rec: record
    marker: boolean;
    tile: tile_t;
    lines: format_lines_t;
    last: boolean;
    captured: boolean;
    written: 0..2;
  end;

  line_rec: record
    tile: tile_t;
    last: boolean;
  end;

  done_rec: record
    tile: tile_t;
    cancel: boolean;
  end;

var
  rows: array [row_t] of row_rec;
  tiles: array [tile_t] of tile_rec;

  -- drain order: armed tiles that still have rows
  order: array [0..TILES-1] of tile_t;
  ordered: 0..TILES;

  -- credits granted and not yet back as tags, and those the sequencer holds
  granted: 0..CREDITS;
  held: 0..CREDITS;

  stream: array [0..STREAM-1] of entry_rec;
  entries: 0..STREAM;

  -- output buffer
  buffer: array [0..LINES-1] of line_rec;
  count: line_count_t;
  reserved: line_count_t;
  outstanding: array [tile_t] of tile_lines_t;
  cancel_pending: array [tile_t] of boolean;

  -- a tile cancelled after its last drain read can have two reports
  reports: array [0..2*TILES-1] of done_rec;
  reported: 0..2*TILES;

function active(t: tile_t): boolean;
begin
  return tiles[t].state = ARMED | tiles[t].state = CANCELLING;
end;

function owns(t: tile_t; r: row_t): boolean;
begin
  return active(t) & tiles[t].mapped & tiles[t].low <= r & r <= tiles[t].high;
end;

function owned(r: row_t): boolean;
begin
  return exists t: tile_t do owns(t, r) end;
end;

function owner(r: row_t): tile_t;
begin
  for t: tile_t do
    if owns(t, r) then
      return t;
    end;
  end;
  error "row has no owner";
end;

function free_lines(): line_count_t;
begin
  return LINES - count - reserved - 2 * granted;
end;

-- sequencer side of an update, as decided in cycle 1
function accepts(r: row_t; first: boolean): boolean;
begin
  if !owned(r) then
    return false;
  end;
  if tiles[owner(r)].state != ARMED then
    return false;
  end;
  if first then
    return rows[r].state = FREE;
  end;
  return rows[r].state = ACCUM;
end;

-- the matrix unit sends no more than PASSES passes to a row
function fits(r: row_t; first: boolean; last: boolean): boolean;
begin
  if first then
    return true;
  end;
  if last then
    return rows[r].accepted < PASSES;
  end;
  return rows[r].accepted < PASSES - 1;
end;

function untaken(t: tile_t): boolean;
begin
  return exists i: 0..STREAM-1 do
    i < entries & !stream[i].marker & stream[i].tile = t & stream[i].written = 0
  end;
end;

function quiet(t: tile_t): boolean;
begin
  for r: row_t do
    if owns(t, r) & rows[r].pending > 0 then
      return false;
    end;
  end;
  return !untaken(t);
end;

function first_uncaptured(): 0..STREAM;
begin
  for i: 0..STREAM-1 do
    if i < entries & !stream[i].captured then
      return i;
    end;
  end;
  return STREAM;
end;

procedure free_row(r: row_t);
begin
  assert rows[r].pending = 0 "row freed with updates in flight";
  undefine rows[r];
  rows[r].state := FREE;
  rows[r].pending := 0;
end;

procedure push(e: entry_rec);
begin
  assert entries < STREAM "tag stream overflow";
  stream[entries] := e;
  entries := entries + 1;
end;

procedure remove_entry(i: 0..STREAM-1);
begin
  for j: 0..STREAM-2 do
    if j >= i & j + 1 < entries then
      stream[j] := stream[j + 1];
    end;
  end;
  entries := entries - 1;
  undefine stream[entries];
end;

procedure drop_order(t: tile_t);
begin
  assert exists i: 0..TILES-1 do i < ordered & order[i] = t end "tile not in the drain order";
  if order[0] = t & ordered = 2 then
    order[0] := order[1];
  end;
  ordered := ordered - 1;
  undefine order[ordered];
end;

procedure report(t: tile_t; cancel: boolean);
begin
  assert reported < 2 * TILES "done report overflow";
  reports[reported].tile := t;
  reports[reported].cancel := cancel;
  reported := reported + 1;
end;

procedure check_gone(t: tile_t);
begin
  assert outstanding[t] = 0 "tile closed with lines outstanding";
  assert !cancel_pending[t] "tile closed with a marker pending";
  for i: 0..STREAM-1 do
    if i < entries then
      assert stream[i].tile != t "tile closed with a tag in flight";
    end;
  end;
  for i: 0..LINES-1 do
    if i < count then
      assert buffer[i].tile != t "tile closed with a line in the buffer";
    end;
  end;
end;

-- bookkeeping checks
function uncaptured_tags(): 0..STREAM;
var
  n: 0..STREAM;
begin
  n := 0;
  for i: 0..STREAM-1 do
    if i < entries & !stream[i].marker & !stream[i].captured then
      n := n + 1;
    end;
  end;
  return n;
end;

function unwritten_lines(): 0..2*STREAM;
var
  n: 0..2*STREAM;
begin
  n := 0;
  for i: 0..STREAM-1 do
    if i < entries & !stream[i].marker & stream[i].captured then
      n := n + stream[i].lines - stream[i].written;
    end;
  end;
  return n;
end;

function tile_lines(t: tile_t): 0..2*STREAM+LINES;
var
  n: 0..2*STREAM+LINES;
begin
  n := 0;
  for i: 0..STREAM-1 do
    if i < entries & !stream[i].marker & stream[i].captured & stream[i].tile = t then
      n := n + stream[i].lines - stream[i].written;
    end;
  end;
  for i: 0..LINES-1 do
    if i < count & buffer[i].tile = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- progress rules, used by the deadlock check
function can_commit(): boolean;
begin
  return exists r: row_t do rows[r].pending > 0 end;
end;

function can_grant(): boolean;
begin
  return granted < CREDITS & free_lines() >= 2;
end;

function can_drain(): boolean;
begin
  if held = 0 | ordered = 0 then
    return false;
  end;
  return rows[tiles[order[0]].low].state = FINISHED;
end;

function can_capture(): boolean;
begin
  return first_uncaptured() < entries;
end;

function can_write(): boolean;
begin
  return entries > 0 & !stream[0].marker & stream[0].captured;
end;

function can_acknowledge(): boolean;
begin
  return exists t: tile_t do cancel_pending[t] & outstanding[t] = 0 end;
end;

function can_close(): boolean;
begin
  return exists t: tile_t do
    tiles[t].state = CANCELLING & !tiles[t].marked & quiet(t)
  end;
end;

startstate
begin
  undefine rows;
  for r: row_t do
    rows[r].state := FREE;
    rows[r].pending := 0;
  end;
  undefine tiles;
  for t: tile_t do
    tiles[t].state := IDLE;
    outstanding[t] := 0;
    cancel_pending[t] := false;
  end;
  undefine order;
  ordered := 0;
  granted := 0;
  held := 0;
  undefine stream;
  entries := 0;
  undefine buffer;
  count := 0;
  reserved := 0;
  undefine reports;
  reported := 0;
end;

-- Software

ruleset t: tile_t; low: row_t; high: row_t; lines: format_lines_t do
  rule "arm"
    (tiles[t].state = IDLE | tiles[t].state = DONE | tiles[t].state = CANCELLED)
    & low <= high
    & forall r: row_t do (r < low | r > high) | !owned(r) end
  ==>
  begin
    for r: row_t do
      if low <= r & r <= high then
        assert rows[r].state = FREE & rows[r].pending = 0 "armed row not free";
      end;
    end;
    tiles[t].state := ARMED;
    tiles[t].mapped := true;
    tiles[t].low := low;
    tiles[t].high := high;
    tiles[t].lines := lines;
    tiles[t].expected := (high - low + 1) * lines;
    tiles[t].sent := 0;
    tiles[t].marked := false;
    order[ordered] := t;
    ordered := ordered + 1;
  end;
endruleset;

ruleset t: tile_t do
  rule "cancel"
    tiles[t].state = ARMED
  ==>
  begin
    tiles[t].state := CANCELLING;
    if tiles[t].mapped then
      drop_order(t);
    end;
  end;
endruleset;

-- Matrix unit and sequencer

-- Any other update is dropped with an error and changes no state here.
ruleset r: row_t; first: boolean; last: boolean do
  rule "update"
    accepts(r, first) & fits(r, first, last)
  ==>
  begin
    if first then
      rows[r].accepted := 1;
      undefine rows[r].stored;
    else
      rows[r].accepted := rows[r].accepted + 1;
    end;
    if last then
      rows[r].state := CLOSING;
    elsif first then
      rows[r].state := ACCUM;
    end;
    rows[r].queue[rows[r].pending].first := first;
    rows[r].queue[rows[r].pending].last := last;
    rows[r].pending := rows[r].pending + 1;
  end;
endruleset;

-- Banks

ruleset r: row_t do
  rule "commit"
    rows[r].pending > 0
  ==>
  var
    head: pass_rec;
  begin
    head := rows[r].queue[0];
    if head.last then
      assert rows[r].state = CLOSING "last pass commits to a row not CLOSING";
      rows[r].state := FINISHED;
    else
      assert rows[r].state = ACCUM | rows[r].state = CLOSING "commit to a row not accumulating";
    end;
    if head.first then
      rows[r].stored := 1;
    else
      assert !isundefined(rows[r].stored) "later pass commits before the first";
      rows[r].stored := rows[r].stored + 1;
    end;
    assert rows[r].stored <= rows[r].accepted "more passes committed than accepted";
    for i: 0..PASSES-2 do
      if i + 1 < rows[r].pending then
        rows[r].queue[i] := rows[r].queue[i + 1];
      end;
    end;
    rows[r].pending := rows[r].pending - 1;
    undefine rows[r].queue[rows[r].pending];
  end;
endruleset;

-- Sequencer drain and cancel

rule "drain"
  can_drain()
==>
var
  t: tile_t;
  r: row_t;
  e: entry_rec;
begin
  t := order[0];
  r := tiles[t].low;
  assert tiles[t].state = ARMED "drain of a tile not armed";
  assert rows[r].stored = rows[r].accepted "drained row misses passes";
  free_row(r);
  held := held - 1;
  e.marker := false;
  e.tile := t;
  e.lines := tiles[t].lines;
  e.last := tiles[t].low = tiles[t].high;
  e.captured := false;
  e.written := 0;
  push(e);
  if tiles[t].low = tiles[t].high then
    tiles[t].mapped := false;
    undefine tiles[t].low;
    undefine tiles[t].high;
    drop_order(t);
  else
    tiles[t].low := tiles[t].low + 1;
  end;
end;

ruleset t: tile_t do
  rule "cancel complete"
    tiles[t].state = CANCELLING & !tiles[t].marked & quiet(t)
  ==>
  var
    e: entry_rec;
  begin
    for r: row_t do
      if owns(t, r) then
        free_row(r);
      end;
    end;
    tiles[t].mapped := false;
    undefine tiles[t].low;
    undefine tiles[t].high;
    tiles[t].marked := true;
    undefine e;
    e.marker := true;
    e.tile := t;
    e.captured := false;
    push(e);
  end;
endruleset;

-- Readout

rule "grant credit"
  can_grant()
==>
begin
  granted := granted + 1;
  held := held + 1;
end;

-- Tags are captured in order, and a captured tag trades its two-line credit
-- for the lines of its row. A marker does not hold up later tags, so blocks
-- of other tiles keep leaving the drain registers.
rule "capture tag"
  can_capture()
==>
var
  i: 0..STREAM;
  t: tile_t;
begin
  i := first_uncaptured();
  t := stream[i].tile;
  if stream[i].marker then
    assert !cancel_pending[t] "second marker for a tile";
    cancel_pending[t] := true;
    remove_entry(i);
  else
    assert granted > 0 "tag without a credit";
    granted := granted - 1;
    reserved := reserved + stream[i].lines;
    outstanding[t] := outstanding[t] + stream[i].lines;
    stream[i].captured := true;
  end;
end;

rule "write line"
  can_write()
==>
var
  t: tile_t;
begin
  t := stream[0].tile;
  assert count < LINES "output buffer overflow";
  assert reserved > 0 "line written without a reservation";
  buffer[count].tile := t;
  buffer[count].last := stream[0].last & stream[0].written + 1 = stream[0].lines;
  count := count + 1;
  reserved := reserved - 1;
  stream[0].written := stream[0].written + 1;
  if stream[0].written = stream[0].lines then
    remove_entry(0);
  end;
end;

-- fab_ready may stay low for ever, so this rule has no fairness
rule "fabric accepts line"
  count > 0
==>
var
  line: line_rec;
begin
  line := buffer[0];
  assert active(line.tile) "line of a closed tile on the fabric";
  tiles[line.tile].sent := tiles[line.tile].sent + 1;
  outstanding[line.tile] := outstanding[line.tile] - 1;
  for i: 0..LINES-2 do
    if i + 1 < count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  count := count - 1;
  undefine buffer[count];
  if line.last then
    report(line.tile, false);
  end;
end;

ruleset t: tile_t do
  rule "acknowledge cancel"
    cancel_pending[t] & outstanding[t] = 0
  ==>
  begin
    cancel_pending[t] := false;
    report(t, true);
  end;
endruleset;

-- Sequencer takes done_ reports. A tile cancelled after its last drain read
-- gets its ordinary report first, which is ignored, and closes on the marker.

rule "done report"
  reported > 0
==>
var
  d: done_rec;
begin
  d := reports[0];
  for i: 0..2*TILES-2 do
    if i + 1 < reported then
      reports[i] := reports[i + 1];
    end;
  end;
  reported := reported - 1;
  undefine reports[reported];
  if d.cancel then
    assert tiles[d.tile].state = CANCELLING & tiles[d.tile].marked "cancel report for a tile not cancelling";
    check_gone(d.tile);
    undefine tiles[d.tile];
    tiles[d.tile].state := CANCELLED;
  else
    assert active(d.tile) & !tiles[d.tile].mapped "done report for a tile not draining";
    assert tiles[d.tile].sent = tiles[d.tile].expected "tile done with lines missing";
    if tiles[d.tile].state = ARMED then
      check_gone(d.tile);
      undefine tiles[d.tile];
      tiles[d.tile].state := DONE;
    end;
  end;
end;

-- Properties

invariant "row owned by one tile"
  forall r: row_t do
    forall t: tile_t do
      forall u: tile_t do
        t = u | !owns(t, r) | !owns(u, r)
      end
    end
  end;

invariant "row outside tiles is free"
  forall r: row_t do
    owned(r) | (rows[r].state = FREE & rows[r].pending = 0)
  end;

invariant "buffer within its lines"
  count + reserved + 2 * granted <= LINES;

invariant "credits accounted"
  granted = held + uncaptured_tags();

invariant "reservations accounted"
  reserved = unwritten_lines()
  & forall t: tile_t do outstanding[t] = tile_lines(t) end;

invariant "drain register never waits for the fabric"
  !(exists i: 0..STREAM-1 do
      i < entries & !stream[i].marker & stream[i].written = 0 end)
  | can_capture() | (can_write() & count < LINES);

invariant "pending work makes progress with fab_ready high"
  !(can_commit() | entries > 0 | count > 0 | reported > 0
    | (exists t: tile_t do cancel_pending[t] end)
    | (exists t: tile_t do tiles[t].state = CANCELLING & !tiles[t].marked end)
    | (ordered > 0 & rows[tiles[order[0]].low].state = FINISHED))
  | can_commit() | can_grant() | can_drain() | can_capture() | can_write()
  | count > 0 | can_acknowledge() | can_close() | reported > 0;

liveness "cancel completes"
  forall t: tile_t do tiles[t].state != CANCELLING end;

liveness "finished rows drain"
  forall r: row_t do rows[r].state != FINISHED end;

liveness "readout empties"
  entries = 0 & count = 0 & reserved = 0 & reported = 0;

cover "output buffer full"
  count = LINES;

cover "two credits outstanding"
  granted = 2;

cover "marker waits for lines"
  exists t: tile_t do cancel_pending[t] & outstanding[t] > 0 end;

cover "cancel with a finished row"
  exists t: tile_t do
    tiles[t].state = CANCELLING & !tiles[t].marked
    & exists r: row_t do owns(t, r) & rows[r].state = FINISHED end
  end;

cover "row armed again while its old tile drains"
  ordered = 2 & tiles[order[1]].low < tiles[order[0]].low;

cover "two reports queued"
  reported = 2;

cover "report ignored while cancelling"
  reported > 0 & !reports[0].cancel & tiles[reports[0].tile].state = CANCELLING;
