-- Pickerel-PDS slice pipeline, cycle by cycle

const
  -- The Makefile builds the final revision's variant with this set to true.
  FINAL: false;

  CONNS: 2;
  VERSIONS: 4;

  -- worst case per op: completions of a full tracker, retransmits of one timer expiry
  TRACKER: 2;
  RTX_BURST: 2;

  CREDIT_PERIOD: 5;
  CREDIT_CAP: 4;

  FIFO_DEPTH: 1;
  CPL_DEPTH: 4;
  RTX_DEPTH: 4;
  RPT_DEPTH: 2;

  -- final revision: fast-retransmit queue, and the fast requests that may leave in a
  -- row while the retransmit queue waits (16 and 16 in the design)
  FAST_DEPTH: 2;
  FAST_RUN_MAX: 2;

  -- bounds of the progress checks, in slots
  EVENT_WAIT_MAX: 9;
  TIMER_WAIT_MAX: 16;
  WALK_WAIT_MAX: 11;
  FINAL_EVENT_WAIT_MAX: 5;
  FINAL_TIMER_WAIT_MAX: 13;
  WAIT_RANGE: 16;

type
  conn_t: 0..CONNS-1;
  version_t: 0..VERSIONS-1;

  op_kind_t: enum { OP_TX, OP_ACK, OP_NACK, OP_TIMER, OP_WALK, OP_TRIM };

  op_t: record
    kind: op_kind_t;
    conn: conn_t;
  end;

  -- The tables are abstracted to a version per connection, which every write-back
  -- increments. An op carries the versions that M1 gave it.
  versions_t: record
    ctx: version_t;
    bitmap: version_t;
    tracker: version_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    seen: versions_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of op_t;
  end;

var
  -- macros: u_ctx_ram, u_bitmap_lo_ram and u_bitmap_hi_ram, u_tracker_ram
  ram: array [conn_t] of versions_t;

  -- ingress FIFOs
  tx_fifo: fifo_t;
  ack_fifo: fifo_t;

  -- maintenance work
  pending: array [conn_t] of boolean;
  timer_due: boolean;
  timer_conn: conn_t;

  -- arbiter
  slot_count: 0..CREDIT_PERIOD-1;
  credit: 0..CREDIT_CAP;
  ack_turn: boolean;

  -- op in M2 at the start of an even cycle, in WB at the start of the odd one
  back: stage_t;

  -- output queues and the room promised to ops in flight
  cpl_used: 0..CPL_DEPTH;
  rtx_used: 0..RTX_DEPTH;
  rpt_used: 0..RPT_DEPTH;
  cpl_held: 0..CPL_DEPTH;
  rtx_held: 0..RTX_DEPTH;
  rpt_held: 0..RPT_DEPTH;

  -- final revision: fast-retransmit queue, its promised room, and the fast requests
  -- sent in a row while the retransmit queue waits
  fast_used: 0..FAST_DEPTH;
  fast_held: 0..FAST_DEPTH;
  fast_run: 0..FAST_RUN_MAX;

  -- final revision: the requests of the retransmit queue up to the last one of the run
  -- that the scanner holds
  run_end: 0..RTX_DEPTH;

-- worst-case outputs per op kind

function cpl_worst(kind: op_kind_t): 0..TRACKER;
begin
  switch kind
  case OP_TX: return 1;
  case OP_ACK: return TRACKER;
  case OP_WALK: return TRACKER;
  else return 0;
  end;
end;

function rtx_worst(kind: op_kind_t): 0..RTX_BURST;
begin
  switch kind
  case OP_ACK: return 1;
  case OP_NACK: return 1;
  case OP_TIMER: return RTX_BURST;
  else return 0;
  end;
end;

function rpt_worst(kind: op_kind_t): 0..1;
begin
  switch kind
  case OP_NACK: return 1;
  case OP_TIMER: return 1;
  case OP_TRIM: return 1;
  else return 0;
  end;
end;

function fast_worst(kind: op_kind_t): 0..1;
begin
  return kind = OP_TRIM ? 1 : 0;
end;

-- The scanner holds one run from its expiry's write-back until the run's last request
-- has left, and an expiry in M2 is about to load it. A timer check waits for both.
function scanner_free(): boolean;
begin
  return run_end = 0 & !(back.valid & back.op.kind = OP_TIMER);
end;

function has_room(kind: op_kind_t): boolean;
begin
  return cpl_used + cpl_held + cpl_worst(kind) <= CPL_DEPTH
       & rtx_used + rtx_held + rtx_worst(kind) <= RTX_DEPTH
       & rpt_used + rpt_held + rpt_worst(kind) <= RPT_DEPTH
       & fast_used + fast_held + fast_worst(kind) <= FAST_DEPTH;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      f.entry[i] := f.entry[i+1];
    end;
  end;
  undefine f.entry[FIFO_DEPTH-1];
  f.count := f.count - 1;
end;

procedure fifo_push(var f: fifo_t; kind: op_kind_t; c: conn_t);
begin
  f.entry[f.count].kind := kind;
  f.entry[f.count].conn := c;
  f.count := f.count + 1;
end;

-- even cycle: ARB grants one op and issues its read, M2 holds the op before it

procedure arbitrate(var granted: stage_t);
var tx_want: boolean;
    ack_want: boolean;
    walk_want: boolean;
    timer_want: boolean;
    maint_want: boolean;
    event_want: boolean;
    pick_maint: boolean;
    pick_ack: boolean;
    op: op_t;
begin
  undefine granted;
  granted.valid := false;

  tx_want := tx_fifo.count > 0 & has_room(tx_fifo.entry[0].kind);
  ack_want := ack_fifo.count > 0 & has_room(ack_fifo.entry[0].kind);
  walk_want := (exists c: conn_t do pending[c] end) & has_room(OP_WALK);
  timer_want := timer_due & has_room(OP_TIMER) & (!FINAL | scanner_free());
  maint_want := walk_want | timer_want;
  event_want := tx_want | ack_want;

  pick_maint := maint_want & (credit > 0 | !event_want);
  pick_ack := !pick_maint & ack_want & (!tx_want | ack_turn);

  -- credit: earned every fifth slot, spent only when maintenance displaces an event
  if slot_count = CREDIT_PERIOD - 1 then
    slot_count := 0;
    if !(pick_maint & event_want) & credit < CREDIT_CAP then
      credit := credit + 1;
    end;
  else
    slot_count := slot_count + 1;
    if pick_maint & event_want then
      credit := credit - 1;
    end;
  end;

  if !maint_want & !event_want then
    return;
  end;

  if pick_maint & walk_want then
    -- lowest pending connection first
    op.kind := OP_WALK;
    op.conn := CONNS - 1;
    for c: conn_t do
      if pending[CONNS-1-c] then
        op.conn := CONNS-1-c;
      end;
    end;
    pending[op.conn] := false;
  elsif pick_maint then
    op.kind := OP_TIMER;
    op.conn := timer_conn;
    timer_due := false;
    undefine timer_conn;
  elsif pick_ack then
    op := ack_fifo.entry[0];
    fifo_pop(ack_fifo);
    ack_turn := false;
  else
    op := tx_fifo.entry[0];
    fifo_pop(tx_fifo);
    ack_turn := true;
  end;

  cpl_held := cpl_held + cpl_worst(op.kind);
  rtx_held := rtx_held + rtx_worst(op.kind);
  rpt_held := rpt_held + rpt_worst(op.kind);
  fast_held := fast_held + fast_worst(op.kind);

  granted.valid := true;
  granted.op := op;
end;

-- odd cycle: M1 takes each table's word from the macro read, or from the M2 register
-- when the op there names the same connection, and WB writes the op before it

procedure write_back(cpl_count: 0..TRACKER; rtx_count: 0..RTX_BURST; rpt_count: 0..1;
                     fast_count: 0..1);
var c: conn_t;
begin
  c := back.op.conn;

  -- Every earlier op on the connection has written back by now, so the op must have
  -- seen exactly the versions in the macros.
  assert back.seen.ctx = ram[c].ctx "context read stale";
  assert back.seen.bitmap = ram[c].bitmap "bitmap read stale";
  assert back.seen.tracker = ram[c].tracker "tracker read stale";

  ram[c].ctx := (back.seen.ctx + 1) % VERSIONS;
  ram[c].bitmap := (back.seen.bitmap + 1) % VERSIONS;
  ram[c].tracker := (back.seen.tracker + 1) % VERSIONS;

  -- push outputs, then release the promised room
  assert cpl_used + cpl_count <= CPL_DEPTH "completion queue overflow";
  assert rtx_used + rtx_count <= RTX_DEPTH "retransmit queue overflow";
  assert rpt_used + rpt_count <= RPT_DEPTH "report queue overflow";
  assert fast_used + fast_count <= FAST_DEPTH "fast-retransmit queue overflow";
  if FINAL & back.op.kind = OP_TIMER & rtx_count > 0 then
    assert run_end = 0 "scanner loaded with a second run";
    run_end := rtx_used + rtx_count;
  end;
  cpl_used := cpl_used + cpl_count;
  rtx_used := rtx_used + rtx_count;
  rpt_used := rpt_used + rpt_count;
  fast_used := fast_used + fast_count;
  cpl_held := cpl_held - cpl_worst(back.op.kind);
  rtx_held := rtx_held - rtx_worst(back.op.kind);
  rpt_held := rpt_held - rpt_worst(back.op.kind);
  fast_held := fast_held - fast_worst(back.op.kind);
end;

procedure odd_cycle(var granted: stage_t; cpl_count: 0..TRACKER; rtx_count: 0..RTX_BURST;
                    rpt_count: 0..1; fast_count: 0..1);
var c: conn_t;
begin
  -- The macro read was issued in the even cycle and no write came between, so the
  -- macro contents before this cycle's write are what the read returned.
  if granted.valid then
    c := granted.op.conn;
    if back.valid & back.op.conn = c then
      granted.seen.ctx := (back.seen.ctx + 1) % VERSIONS;
      granted.seen.bitmap := (back.seen.bitmap + 1) % VERSIONS;
      granted.seen.tracker := (back.seen.tracker + 1) % VERSIONS;
    else
      granted.seen := ram[c];
    end;
  end;

  if back.valid then
    write_back(cpl_count, rtx_count, rpt_count, fast_count);
  end;

  back := granted;
end;

-- Only the difference between an op's versions and the macro's matters, so count
-- versions from the macro's to store equal states once.
procedure rebase_versions();
var c: conn_t;
begin
  if back.valid then
    c := back.op.conn;
    back.seen.ctx := (back.seen.ctx + VERSIONS - ram[c].ctx) % VERSIONS;
    back.seen.bitmap := (back.seen.bitmap + VERSIONS - ram[c].bitmap) % VERSIONS;
    back.seen.tracker := (back.seen.tracker + VERSIONS - ram[c].tracker) % VERSIONS;
  end;
  for i: conn_t do
    ram[i].ctx := 0;
    ram[i].bitmap := 0;
    ram[i].tracker := 0;
  end;
end;

procedure two_cycles(cpl_count: 0..TRACKER; rtx_count: 0..RTX_BURST; rpt_count: 0..1;
                     fast_count: 0..1);
var granted: stage_t;
begin
  arbitrate(granted);
  odd_cycle(granted, cpl_count, rtx_count, rpt_count, fast_count);
  rebase_versions();
end;

function quiet(): boolean;
begin
  return tx_fifo.count = 0 & ack_fifo.count = 0 & !back.valid & !timer_due
       & cpl_used = 0 & rtx_used = 0 & rpt_used = 0 & fast_used = 0
       & forall c: conn_t do !pending[c] end;
end;

-- The slice's retransmit output takes one request: the fast queue's head first, unless
-- FAST_RUN_MAX fast requests have left in a row while the retransmit queue waited. Every
-- request in that queue waits, those of a timer run whose first requests have left too.
procedure take_retransmit();
var waiting: boolean;
begin
  waiting := rtx_used > 0;
  if fast_used > 0 & (!waiting | fast_run < FAST_RUN_MAX) then
    fast_used := fast_used - 1;
    if waiting then
      fast_run := fast_run + 1;
    end;
  else
    rtx_used := rtx_used - 1;
    fast_run := 0;
    if run_end > 0 then
      run_end := run_end - 1;
    end;
  end;
  if rtx_used = 0 then
    fast_run := 0;
  end;
end;

-- The data is not modeled, so the op at WB pushes either nothing or its worst case to
-- each queue. Free counts in between gave exactly the same states in a trial run,
-- since every queue is also taken one entry at a time.
ruleset cpl_full: boolean; rtx_full: boolean; rpt_full: boolean; fast_full: boolean do
  rule "two cycles"
    (cpl_full -> back.valid & cpl_worst(back.op.kind) > 0)
    & (rtx_full -> back.valid & rtx_worst(back.op.kind) > 0)
    & (rpt_full -> back.valid & rpt_worst(back.op.kind) > 0)
    & (fast_full -> back.valid & fast_worst(back.op.kind) > 0)
  ==>
  begin
    if back.valid then
      two_cycles(cpl_full ? cpl_worst(back.op.kind) : 0,
                 rtx_full ? rtx_worst(back.op.kind) : 0,
                 rpt_full ? rpt_worst(back.op.kind) : 0,
                 fast_full ? fast_worst(back.op.kind) : 0);
    else
      two_cycles(0, 0, 0, 0);
    end;
  end;
end;

-- environment, between pairs of cycles

ruleset c: conn_t do
  rule "transmit event"
    tx_fifo.count < FIFO_DEPTH
  ==>
  begin
    fifo_push(tx_fifo, OP_TX, c);
  end;
end;

-- The final variant sends trimmed NACKs in place of NACKs, whose handling is the first
-- revision's.
ruleset c: conn_t; nack: boolean do
  rule "ACK or NACK event"
    ack_fifo.count < FIFO_DEPTH
  ==>
  begin
    fifo_push(ack_fifo, nack ? (FINAL ? OP_TRIM : OP_NACK) : OP_ACK, c);
  end;
end;

-- notices are always accepted, and one for a connection already pending merges with it
-- (the final variant leaves walks out)
ruleset c: conn_t do
  rule "unreachable notice"
    !pending[c] & !FINAL
  ==>
  begin
    pending[c] := true;
  end;
end;

ruleset c: conn_t do
  rule "timer check due"
    !timer_due
  ==>
  begin
    timer_due := true;
    timer_conn := c;
  end;
end;

rule "completion taken"
  cpl_used > 0
==>
begin
  cpl_used := cpl_used - 1;
end;

rule "retransmit request taken"
  rtx_used > 0 | fast_used > 0
==>
begin
  take_retransmit();
end;

rule "report taken"
  rpt_used > 0
==>
begin
  rpt_used := rpt_used - 1;
end;

-- Two cycles in which the WB op pushes its worst case and every output queue is
-- taken once a cycle. The checks below run the slice on from a state this way.
-- In the final variant the retransmit output passes one request every two cycles
-- instead, the slice's share when another slice contends for the merge. A storm of
-- trimmed NACKs can then keep the fast queue from emptying.
procedure two_cycles_taken();
begin
  if back.valid then
    two_cycles(cpl_worst(back.op.kind), rtx_worst(back.op.kind), rpt_worst(back.op.kind),
               fast_worst(back.op.kind));
  else
    two_cycles(0, 0, 0, 0);
  end;
  cpl_used := cpl_used > 2 ? cpl_used - 2 : 0;
  rpt_used := rpt_used > 2 ? rpt_used - 2 : 0;
  if FINAL then
    if rtx_used > 0 | fast_used > 0 then
      take_retransmit();
    end;
  else
    rtx_used := rtx_used > 2 ? rtx_used - 2 : 0;
  end;
end;

-- Deadlock: with no new work and the outputs taken, every pair of cycles grants an op,
-- or else writes back the op in flight, or else empties the output queues. Work
-- waiting, work in flight and outputs queued therefore fall in that order of weight
-- until the slice is quiet.
function waiting(): 0..2*FIFO_DEPTH+1+CONNS;
var count: 0..2*FIFO_DEPTH+1+CONNS;
begin
  count := tx_fifo.count + ack_fifo.count + (timer_due ? 1 : 0);
  for c: conn_t do
    if pending[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

rule "drain step"
  !quiet()
==>
var old_waiting: 0..2*FIFO_DEPTH+1+CONNS;
    old_back: boolean;
    old_used: 0..CPL_DEPTH+RTX_DEPTH+RPT_DEPTH+FAST_DEPTH;
begin
  old_waiting := waiting();
  old_back := back.valid;
  old_used := cpl_used + rtx_used + rpt_used + fast_used;
  two_cycles_taken();
  assert waiting() < old_waiting
         | (waiting() = old_waiting & old_back & !back.valid)
         | (waiting() = old_waiting & !old_back & !back.valid
            & cpl_used + rtx_used + rpt_used + fast_used < old_used) "slice does not drain";
end;

-- Progress: with every other candidate always asking, an event at the head of its FIFO
-- is granted within EVENT_WAIT_MAX slots, and a timer check or walk within its own
-- bound. Keeping the others busy is the worst case for the one that waits. New notices
-- are left out of the walk check because they follow from the connection's own reports.

procedure keep_maintenance_busy();
begin
  if !timer_due then
    timer_due := true;
    timer_conn := 0;
  end;
  if !FINAL then
    pending[CONNS-1] := true;
  end;
end;

-- In the final variant the ACK FIFO is kept busy with trimmed NACKs, the storm of the
-- design review's R8, and the timer check is also made with the transmit FIFO idle,
-- which gives the trimmed NACKs every event slot.

function ack_filler(): op_kind_t;
begin
  return FINAL ? OP_TRIM : OP_ACK;
end;

rule "transmit event waits"
  tx_fifo.count > 0
==>
var slots: 0..WAIT_RANGE;
begin
  slots := 0;
  while tx_fifo.count > 0 do
    assert slots < (FINAL ? FINAL_EVENT_WAIT_MAX : EVENT_WAIT_MAX) "transmit event starved";
    keep_maintenance_busy();
    if ack_fifo.count = 0 then
      fifo_push(ack_fifo, ack_filler(), 0);
    end;
    two_cycles_taken();
    slots := slots + 1;
  end;
end;

rule "ACK event waits"
  ack_fifo.count > 0
==>
var slots: 0..WAIT_RANGE;
begin
  slots := 0;
  while ack_fifo.count > 0 do
    assert slots < (FINAL ? FINAL_EVENT_WAIT_MAX : EVENT_WAIT_MAX) "ACK event starved";
    keep_maintenance_busy();
    if tx_fifo.count = 0 then
      fifo_push(tx_fifo, OP_TX, 0);
    end;
    two_cycles_taken();
    slots := slots + 1;
  end;
end;

procedure keep_events_busy(transmits: boolean);
begin
  if transmits & tx_fifo.count = 0 then
    fifo_push(tx_fifo, OP_TX, 0);
  end;
  if ack_fifo.count = 0 then
    fifo_push(ack_fifo, ack_filler(), 0);
  end;
end;

ruleset transmits: boolean do
  rule "timer check waits"
    timer_due & (transmits | FINAL)
  ==>
  var slots: 0..WAIT_RANGE;
  begin
    slots := 0;
    while timer_due do
      assert slots < (FINAL ? FINAL_TIMER_WAIT_MAX : TIMER_WAIT_MAX) "timer check starved";
      keep_events_busy(transmits);
      two_cycles_taken();
      slots := slots + 1;
    end;
  end;
end;

ruleset c: conn_t do
  rule "walk waits"
    pending[c]
  ==>
  var slots: 0..WAIT_RANGE;
  begin
    slots := 0;
    while pending[c] do
      assert slots < WALK_WAIT_MAX "unreachable walk starved";
      keep_events_busy(true);
      if !timer_due then
        timer_due := true;
        timer_conn := 0;
      end;
      two_cycles_taken();
      slots := slots + 1;
    end;
  end;
end;

startstate "after the clear sweep"
begin
  for c: conn_t do
    ram[c].ctx := 0;
    ram[c].bitmap := 0;
    ram[c].tracker := 0;
    pending[c] := false;
  end;
  undefine tx_fifo.entry;
  tx_fifo.count := 0;
  undefine ack_fifo.entry;
  ack_fifo.count := 0;
  timer_due := false;
  undefine timer_conn;
  slot_count := 0;
  credit := 0;
  ack_turn := false;
  undefine back;
  back.valid := false;
  cpl_used := 0;
  rtx_used := 0;
  rpt_used := 0;
  cpl_held := 0;
  rtx_held := 0;
  rpt_held := 0;
  fast_used := 0;
  fast_held := 0;
  fast_run := 0;
  run_end := 0;
end;

invariant "promised room within the queues"
  cpl_used + cpl_held <= CPL_DEPTH & rtx_used + rtx_held <= RTX_DEPTH & rpt_used + rpt_held <= RPT_DEPTH
  & fast_used + fast_held <= FAST_DEPTH;

invariant "room promised only to the op in flight"
  (back.valid
   -> cpl_held = cpl_worst(back.op.kind) & rtx_held = rtx_worst(back.op.kind)
      & rpt_held = rpt_worst(back.op.kind) & fast_held = fast_worst(back.op.kind))
  & (!back.valid -> cpl_held = 0 & rtx_held = 0 & rpt_held = 0 & fast_held = 0);

invariant "scanner's run within the retransmit queue"
  run_end <= rtx_used & (!FINAL -> run_end = 0);
