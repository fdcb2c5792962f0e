-- SIZES

const
  MACROS: 2;              -- macros per bank, 1 in the wide derivative
  WAYS: 2;                -- two of the bank's eight
  LANES: WAYS / MACROS;   -- ways per macro row
  ROWS: 1;
  BUFFER_DEPTH: 2;        -- write buffer entries per macro
  WRITE_PLACES: 3;        -- writes counted per macro (buffer and write register)
  UPDATE_DEPTH: 1;
  SNOOP_DEPTH: 1;
  CLEAR_DEPTH: 8;
  IN_FLIGHT: 4;           -- snoops between S1 and Q
  UPDATE_INPUTS: 2 * WAYS * ROWS;

type
  -- Way w sits in lane w % LANES of macro w / LANES. With one macro both
  -- ways share a row, so a read-modify-write of either rewrites the other.
  Macro: 0..MACROS-1;
  Way: 0..WAYS-1;
  Lane: 0..LANES-1;
  Row: 0..ROWS-1;
  Tag: 0..1;

  WayValue: enum { WAY_INVALID, WAY_TAG0, WAY_TAG1 };

  Word: record
    value: WayValue;
    flipped: boolean;     -- correctable error in the stored codeword
  end;

  MacroRow: array[Lane] of Word;

  OpKind: enum { OP_LOOKUP, OP_FILL, OP_CLEAR };

  Op: record
    kind: OpKind;
    row: Row;
    way: Way;             -- read-modify-writes only
    tag: Tag;
    inject: boolean;      -- fills only
  end;

  Stage: record
    valid: boolean;
    op: Op;
  end;

  ReadStage: record
    valid: boolean;
    op: Op;
    data: array[Macro] of MacroRow;
  end;

  -- How the RMW slot is given beyond this bank's own state
  Turn: enum {
    TURN_UPDATE,          -- updates go ahead of clears
    TURN_CLEAR,           -- four clears wait and the clears have the turn
    TURN_DUE              -- the head clear is due
  };

  Outcome: record
    valid: boolean;       -- a lookup is in R
    hit_clean: boolean;   -- SharedClean hit in exactly one way
    row: Row;
    way: Way;
  end;

  WriteEntry: record
    valid: boolean;
    row: Row;
    data: MacroRow;
  end;

  WriteBuffer: record
    count: 0..BUFFER_DEPTH;
    entry: array[0..BUFFER_DEPTH-1] of WriteEntry;
  end;

  SnoopEntry: record
    row: Row;
    ahead: 0..UPDATE_DEPTH;   -- updates accepted before this snoop, still queued
  end;

  SnoopQueue: record
    count: 0..SNOOP_DEPTH;
    entry: array[0..SNOOP_DEPTH-1] of SnoopEntry;
  end;

  UpdateQueue: record
    count: 0..UPDATE_DEPTH;
    waited: boolean;          -- the head was passed over on an earlier edge
    entry: array[0..UPDATE_DEPTH-1] of Op;
  end;

  ClearQueue: record
    count: 0..CLEAR_DEPTH;
    waited: boolean;          -- the head was passed over on an earlier edge
    entry: array[0..CLEAR_DEPTH-1] of Op;
  end;

-- STATE

var
  store: array[Macro] of array[Row] of MacroRow;
  golden: array[Way] of array[Row] of WayValue;   -- every RMW applied in S1 order
  snoops: SnoopQueue;
  updates: UpdateQueue;
  clears: ClearQueue;
  c0: Stage;
  reading: Stage;
  c1: ReadStage;
  r: Outcome;
  logged: boolean;        -- the replay queue holds the line's logged invalidation
  write_reg: array[Macro] of WriteEntry;
  write_buffer: array[Macro] of WriteBuffer;
  last_write: array[Macro] of WriteEntry;
  free: array[Macro] of 0..WRITE_PLACES;   -- write places left, as S1 counts them

-- HELPERS

function clean(tag: Tag): WayValue;
begin
  if tag = 0 then return WAY_TAG0; else return WAY_TAG1; end;
end;

function macro_of(w: Way): Macro;
begin
  return w / LANES;
end;

function lane_of(w: Way): Lane;
begin
  return w % LANES;
end;

function reads(op: Op; m: Macro): boolean;
begin
  if op.kind = OP_LOOKUP then return true; end;
  return macro_of(op.way) = m;
end;

function is_rmw_to(valid: boolean; op: Op; m: Macro): boolean;
begin
  if !valid then return false; end;
  if op.kind = OP_LOOKUP then return false; end;
  return macro_of(op.way) = m;
end;

-- Writes are counted as S1 counts them, from issue until the edge after the
-- write lands, because the landing reaches S1 through a register.
function places_left(m: Macro): 0..WRITE_PLACES;
var used: 0..BUFFER_DEPTH + 5;
begin
  used := write_buffer[m].count;
  if write_reg[m].valid then used := used + 1; end;
  if last_write[m].valid then used := used + 1; end;
  if is_rmw_to(c0.valid, c0.op, m) then used := used + 1; end;
  if is_rmw_to(reading.valid, reading.op, m) then used := used + 1; end;
  if is_rmw_to(c1.valid, c1.op, m) then used := used + 1; end;
  if used >= WRITE_PLACES then return 0; end;
  return WRITE_PLACES - used;
end;

function bank_readable(): boolean;
begin
  return forall m: Macro do free[m] > 0 end;
end;

function snoops_in_flight(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  if c0.valid & c0.op.kind = OP_LOOKUP then n := n + 1; end;
  if reading.valid & reading.op.kind = OP_LOOKUP then n := n + 1; end;
  if c1.valid & c1.op.kind = OP_LOOKUP then n := n + 1; end;
  if r.valid then n := n + 1; end;
  return n;
end;

function older_update_to(row: Row; ahead: 0..UPDATE_DEPTH): boolean;
begin
  for i: 0..UPDATE_DEPTH-1 do
    if i < ahead then
      if updates.entry[i].row = row then return true; end;
    end;
  end;
  return false;
end;

function older_snoop_to(row: Row): boolean;
begin
  for j: 0..SNOOP_DEPTH-1 do
    if j < snoops.count then
      if snoops.entry[j].ahead = 0 & snoops.entry[j].row = row then return true; end;
    end;
  end;
  return false;
end;

function snoop_ready(): boolean;
begin
  if snoops.count = 0 then return false; end;
  return bank_readable() & CLEAR_DEPTH - clears.count > snoops_in_flight()
         & !older_update_to(snoops.entry[0].row, snoops.entry[0].ahead);
end;

function clear_writable(): boolean;
begin
  if clears.count = 0 then return false; end;
  return free[macro_of(clears.entry[0].way)] > 0;
end;

function update_ready(): boolean;
begin
  if updates.count = 0 then return false; end;
  return free[macro_of(updates.entry[0].way)] > 0 & !older_snoop_to(updates.entry[0].row);
end;

-- Row as C2 sees it: the read data, then the last write, the buffer
-- entries from oldest to newest, and the write register.
function forwarded(m: Macro; row: Row; data: MacroRow): MacroRow;
var line: MacroRow;
begin
  line := data;
  if last_write[m].valid & last_write[m].row = row then line := last_write[m].data; end;
  for i: 0..BUFFER_DEPTH-1 do
    if i < write_buffer[m].count then
      if write_buffer[m].entry[i].row = row then line := write_buffer[m].entry[i].data; end;
    end;
  end;
  if write_reg[m].valid & write_reg[m].row = row then line := write_reg[m].data; end;
  return line;
end;

function has_error(line: MacroRow): boolean;
begin
  return exists lane: Lane do line[lane].flipped end;
end;

function corrected(line: MacroRow): MacroRow;
var fixed: MacroRow;
begin
  fixed := line;
  for lane: Lane do fixed[lane].flipped := false; end;
  return fixed;
end;

function merged(op: Op; old: WayValue): WayValue;
begin
  if op.kind = OP_FILL then return clean(op.tag); end;
  if old = clean(op.tag) then return WAY_INVALID; end;
  return old;
end;

-- Store with every pending write applied, oldest first.
function settled(w: Way; row: Row): WayValue;
var m: Macro; line: MacroRow;
begin
  m := macro_of(w);
  line := store[m][row];
  for i: 0..BUFFER_DEPTH-1 do
    if i < write_buffer[m].count then
      if write_buffer[m].entry[i].row = row then line := write_buffer[m].entry[i].data; end;
    end;
  end;
  if write_reg[m].valid & write_reg[m].row = row then line := write_reg[m].data; end;
  return line[lane_of(w)].value;
end;

procedure clear_write(var e: WriteEntry);
begin
  e.valid := false;
  undefine e.row;
  undefine e.data;
end;

procedure push_write(m: Macro; e: WriteEntry);
begin
  assert write_buffer[m].count < BUFFER_DEPTH "write buffer overflow";
  write_buffer[m].entry[write_buffer[m].count] := e;
  write_buffer[m].count := write_buffer[m].count + 1;
end;

procedure pop_write(m: Macro);
begin
  for i: 1..BUFFER_DEPTH do
    if i < write_buffer[m].count then
      write_buffer[m].entry[i-1] := write_buffer[m].entry[i];
    end;
  end;
  write_buffer[m].count := write_buffer[m].count - 1;
  clear_write(write_buffer[m].entry[write_buffer[m].count]);
end;

-- Fills of tag 0 and tag 1 into either way. A fill of tag 1 into way 0
-- carries an injected single-bit error, as ECC_INJ would give it.
function update_op(n: 1..UPDATE_INPUTS): Op;
var op: Op; k: 0..UPDATE_INPUTS-1;
begin
  k := n - 1;
  op.kind := OP_FILL;
  op.row := k / (2 * WAYS);
  op.way := (k / 2) % WAYS;
  op.tag := k % 2;
  op.inject := op.way = 0 & op.tag = 1;
  return op;
end;

-- START

startstate
begin
  for m: Macro do
    for row: Row do
      for lane: Lane do
        store[m][row][lane].value := WAY_INVALID;
        store[m][row][lane].flipped := false;
      end;
    end;
    clear_write(write_reg[m]);
    clear_write(last_write[m]);
    free[m] := WRITE_PLACES;
    write_buffer[m].count := 0;
    for i: 0..BUFFER_DEPTH-1 do clear_write(write_buffer[m].entry[i]); end;
  end;
  for w: Way do
    for row: Row do golden[w][row] := WAY_INVALID; end;
  end;
  undefine snoops;
  snoops.count := 0;
  undefine updates;
  updates.count := 0;
  updates.waited := false;
  undefine clears;
  clears.count := 0;
  clears.waited := false;
  undefine c0;
  c0.valid := false;
  undefine reading;
  reading.valid := false;
  undefine c1;
  c1.valid := false;
  undefine r;
  r.valid := false;
  logged := false;
end;

-- CLOCK EDGE
-- port_in is idle (0), a snoop to a row (1..ROWS) or an update. The two ports
-- never transfer in the same cycle, whose order the interface leaves free.
-- An input that meets a full FIFO whose head cannot leave would give the
-- same state as idle, so it is not offered.
-- turn and held stand for the other three banks and the clear's wait. A held
-- snoop waits behind another bank's snoop or for places that their snoops
-- have reserved. TURN_CLEAR and TURN_DUE are offered only where they change
-- the edge's outcome.

ruleset port_in: 0..ROWS + UPDATE_INPUTS; offline: boolean; turn: Turn; held: boolean do
rule "edge"
  (!offline | (r.valid & r.hit_clean & !logged)) &
  (!held | snoop_ready()) &
  (turn != TURN_CLEAR | (clear_writable() & update_ready() & (held | !snoop_ready()))) &
  (turn != TURN_DUE | (clears.waited & clear_writable() & !held & snoop_ready())) &
  (port_in = 0 | port_in > ROWS | snoops.count < SNOOP_DEPTH | snoop_ready()) &
  (port_in <= ROWS | updates.count < UPDATE_DEPTH | update_ready())
==>
var
  next_write: array[Macro] of WriteEntry;
  next_r: Outcome;
  next_c1: ReadStage;
  seen: array[Macro] of MacroRow;
  line: MacroRow;
  word: Word;
  hits: 0..WAYS;
  hit_way: Way;
  target: Macro;
  lane: Lane;
  issued: Op;
  written: boolean;
  snoop_now: boolean;
  update_now: boolean;
  clear_now: boolean;
  pick_clear: boolean;
  rmw_ready: boolean;
  rmw_waited: boolean;
  snoop_issue: boolean;
  rmw_issue: boolean;
begin
  -- C2
  for m: Macro do clear_write(next_write[m]); end;
  undefine next_r;
  next_r.valid := false;
  if c1.valid then
    if c1.op.kind = OP_LOOKUP then
      for m: Macro do seen[m] := forwarded(m, c1.op.row, c1.data[m]); end;
      hits := 0;
      for w: Way do
        word := seen[macro_of(w)][lane_of(w)];
        assert word.value = golden[w][c1.op.row] "lookup reads a stale row";
        if word.value = clean(c1.op.tag) then
          hits := hits + 1;
          hit_way := w;
        end;
      end;

      -- A scrub needs a place beyond the RMWs already issued and the one
      -- that S1 may issue on this same edge.
      for m: Macro do
        if has_error(seen[m]) & free[m] > 1 then
          next_write[m].valid := true;
          next_write[m].row := c1.op.row;
          next_write[m].data := corrected(seen[m]);
        end;
      end;
      next_r.valid := true;
      next_r.hit_clean := hits = 1;
      if hits = 1 then
        next_r.row := c1.op.row;
        next_r.way := hit_way;
      end;
    else
      target := macro_of(c1.op.way);
      line := forwarded(target, c1.op.row, c1.data[target]);
      for w: Way do
        if macro_of(w) = target then
          assert line[lane_of(w)].value = golden[w][c1.op.row] "RMW reads a stale row";
        end;
      end;

      -- The other ways of the row are written back corrected.
      line := corrected(line);
      lane := lane_of(c1.op.way);
      line[lane].value := merged(c1.op, line[lane].value);
      line[lane].flipped := c1.op.kind = OP_FILL & c1.op.inject;
      next_write[target].valid := true;
      next_write[target].row := c1.op.row;
      next_write[target].data := line;
      golden[c1.op.way][c1.op.row] := line[lane].value;
      if c1.op.kind = OP_CLEAR then logged := false; end;
    end;
  end;

  -- S1 CANDIDATES
  -- Until it is due, a clear goes only where no snoop is ready for its bank.
  snoop_now := snoop_ready() & !held;
  update_now := update_ready();
  clear_now := clear_writable() & (turn = TURN_DUE | !snoop_now);

  -- S1 ARBITRATION
  -- An update that has waited, or a due clear, takes the bank ahead of the
  -- snoop. An update never passes an older snoop to its set.
  pick_clear := clear_now & (!update_now | turn = TURN_DUE | turn = TURN_CLEAR);
  rmw_ready := update_now | clear_now;
  if pick_clear then
    rmw_waited := turn = TURN_DUE;
  else
    rmw_waited := updates.waited;
  end;
  snoop_issue := snoop_now & !(rmw_ready & rmw_waited);
  rmw_issue := rmw_ready & !(snoop_now & !rmw_waited);

  -- S1 ISSUE
  undefine issued;
  if snoop_issue then
    assert !older_update_to(snoops.entry[0].row, snoops.entry[0].ahead)
      "snoop passes an older update to its set";
    issued.kind := OP_LOOKUP;
    issued.row := snoops.entry[0].row;
    issued.tag := 0;
    for i: 1..SNOOP_DEPTH do
      if i < snoops.count then snoops.entry[i-1] := snoops.entry[i]; end;
    end;
    snoops.count := snoops.count - 1;
    undefine snoops.entry[snoops.count];
  end;

  if rmw_issue & pick_clear then
    issued := clears.entry[0];
    for i: 1..CLEAR_DEPTH do
      if i < clears.count then clears.entry[i-1] := clears.entry[i]; end;
    end;
    clears.count := clears.count - 1;
    undefine clears.entry[clears.count];
  end;

  if rmw_issue & !pick_clear then
    issued := updates.entry[0];
    for j: 0..SNOOP_DEPTH-1 do
      if j < snoops.count then
        if snoops.entry[j].ahead > 0 then
          snoops.entry[j].ahead := snoops.entry[j].ahead - 1;
        else
          assert snoops.entry[j].row != issued.row "update passes an older snoop to its set";
        end;
      end;
    end;
    for i: 1..UPDATE_DEPTH do
      if i < updates.count then updates.entry[i-1] := updates.entry[i]; end;
    end;
    updates.count := updates.count - 1;
    undefine updates.entry[updates.count];
  end;

  updates.waited := updates.count > 0 & !(rmw_issue & !pick_clear);
  clears.waited := clears.count > 0 & !(rmw_issue & pick_clear);

  -- MACRO READ
  -- Data read on this edge is captured in C1 on the next one.
  undefine next_c1;
  next_c1.valid := reading.valid;
  if reading.valid then
    next_c1.op := reading.op;
    for m: Macro do
      if reads(reading.op, m) then next_c1.data[m] := store[m][reading.op.row]; end;
    end;
  end;

  -- MACRO PORTS
  -- A macro read on this edge takes no write. Otherwise the oldest write lands.
  for m: Macro do
    written := false;
    clear_write(last_write[m]);
    if !(c0.valid & reads(c0.op, m)) then
      if write_buffer[m].count > 0 then
        store[m][write_buffer[m].entry[0].row] := write_buffer[m].entry[0].data;
        last_write[m] := write_buffer[m].entry[0];
        pop_write(m);
      elsif write_reg[m].valid then
        store[m][write_reg[m].row] := write_reg[m].data;
        last_write[m] := write_reg[m];
        written := true;
      end;
    end;
    if write_reg[m].valid & !written then push_write(m, write_reg[m]); end;
    write_reg[m] := next_write[m];
  end;

  -- Q
  -- A SharedClean hit answered offline logs the line and queues a clear.
  -- Later snoops to the line match the log entry and queue behind it.
  if offline then
    logged := true;
    assert clears.count < CLEAR_DEPTH "clear FIFO overflow";
    clears.entry[clears.count].kind := OP_CLEAR;
    clears.entry[clears.count].row := r.row;
    clears.entry[clears.count].way := r.way;
    clears.entry[clears.count].tag := 0;
    clears.count := clears.count + 1;
  end;

  -- PIPELINE ADVANCE
  r := next_r;
  c1 := next_c1;
  reading := c0;
  undefine c0;
  c0.valid := snoop_issue | rmw_issue;
  if c0.valid then c0.op := issued; end;

  -- PORT INPUTS
  -- A FIFO place freed on this edge takes a new input at once, as a deeper
  -- FIFO would, so updates can arrive on every edge.
  if port_in >= 1 & port_in <= ROWS & snoops.count < SNOOP_DEPTH then
    snoops.entry[snoops.count].row := port_in - 1;
    snoops.entry[snoops.count].ahead := updates.count;
    snoops.count := snoops.count + 1;
  end;
  if port_in > ROWS & updates.count < UPDATE_DEPTH then
    if updates.count = 0 then updates.waited := false; end;
    updates.entry[updates.count] := update_op(port_in - ROWS);
    updates.count := updates.count + 1;
  end;

  -- WRITE PLACES
  for m: Macro do free[m] := places_left(m); end;
end;
end;

-- PROPERTIES

invariant "no write is lost"
  forall w: Way do forall row: Row do settled(w, row) = golden[w][row] end end;
