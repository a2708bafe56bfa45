-- Pickerel-PDS delivery protocol, one connection, message level

const
  PSN_SPACE: 16;
  WINDOW: 2;
  UPDATE_STEP: 2;
  WR_LIMIT: 2;
  WORK_REQUESTS: 2;
  WR_PACKETS: 2;
  FIRST_OPENING_PSNS: 4;
  LATER_OPENING_PSNS: 1;
  TRACKER_SIZE: 3;
  RTX_BURST: 2;
  RETRY_MAX: 2;
  RETRY_LIMIT: 2;
  OPEN_COUNTS: 4;
  OPENINGS: 2;
  ENGINE_ERRORS: 0;
  STRICT_REFUSAL: 0;

  TX_DEPTH: 2;
  NET_DEPTH: 2;
  ACK_DEPTH: 2;
  RTX_DEPTH: 2;
  CPL_DEPTH: 3;
  RPT_DEPTH: 1;
  NOTICE_DEPTH: 1;

  DRAIN_STEPS: 80;

type
  psn_t: 0..PSN_SPACE-1;
  span_t: 0..PSN_SPACE;
  epoch_t: 0..OPENINGS;
  retry_t: 0..RETRY_MAX;

  status_t: enum { DONE, REFUSED, UNREACHABLE, CLOSED };
  rtx_kind_t: enum { RTX_TIMEOUT, RTX_NACK, RTX_WINDOW };
  rpt_kind_t: enum { RPT_NACK, RPT_TIMEOUT };

  -- epoch fields are bookkeeping for the checks and are not carried by the ports,
  -- except where a report or notice carries the open count (epoch mod OPEN_COUNTS)
  tx_t: record
    psn: psn_t;
    first: boolean;
    last: boolean;
    open: boolean;
    epoch: epoch_t;
  end;

  packet_t: record
    psn: psn_t;
    open: boolean;
    epoch: epoch_t;
  end;

  ack_t: record
    nack: boolean;
    psn: psn_t;
    sack: boolean;
    epoch: epoch_t;
  end;

  rtx_t: record
    kind: rtx_kind_t;
    psn: psn_t;
    epoch: epoch_t;
  end;

  -- a completion is matched to its work request by the first PSN, which stands
  -- for the completion sequence number
  cpl_t: record
    first: psn_t;
    status: status_t;
  end;

  rpt_t: record
    kind: rpt_kind_t;
    retry: retry_t;
    epoch: epoch_t;
  end;

  notice_t: record
    epoch: epoch_t;
  end;

  entry_t: record
    first: psn_t;
    last: psn_t;
    last_known: boolean;
    refused: boolean;
  end;

  wr_t: record
    first: psn_t;
    last: psn_t;
    epoch: epoch_t;
    broke: boolean;
    after_break: boolean;
  end;

var
  -- transmit engine
  eng_open: boolean;
  eng_epoch: epoch_t;
  eng_next: psn_t;
  eng_base: psn_t;
  eng_open_psn: psn_t;
  eng_in_progress: boolean;
  eng_started: 0..WORK_REQUESTS;
  eng_wr: array [0..TRACKER_SIZE-1] of wr_t;
  eng_wr_count: 0..TRACKER_SIZE;
  eng_errors: 0..ENGINE_ERRORS;
  eng_broke_limit: boolean;

  -- slice context, bitmap and tracker for the connection
  ctx_open: boolean;
  ctx_epoch: epoch_t;
  ctx_base: psn_t;
  ctx_next: psn_t;
  ctx_retry: retry_t;
  ctx_refusing: boolean;
  bitmap: array [0..WINDOW-1] of boolean;
  tracker: array [0..TRACKER_SIZE-1] of entry_t;
  tracker_count: 0..TRACKER_SIZE;

  -- unreachable pending bit with the notice's open count
  pending: boolean;
  pending_epoch: epoch_t;

  -- peer receiver
  peer_active: boolean;
  peer_epoch: epoch_t;
  peer_base: psn_t;
  peer_seen: array [0..WINDOW-1] of boolean;

  -- channels
  tx_queue: array [0..TX_DEPTH-1] of tx_t;
  tx_count: 0..TX_DEPTH;
  net: array [0..NET_DEPTH-1] of packet_t;
  net_count: 0..NET_DEPTH;
  ack_bag: array [0..ACK_DEPTH-1] of ack_t;
  ack_count: 0..ACK_DEPTH;
  rtx_queue: array [0..RTX_DEPTH-1] of rtx_t;
  rtx_count: 0..RTX_DEPTH;
  cpl_queue: array [0..CPL_DEPTH-1] of cpl_t;
  cpl_count: 0..CPL_DEPTH;
  rpt_queue: array [0..RPT_DEPTH-1] of rpt_t;
  rpt_count: 0..RPT_DEPTH;
  notice_bag: array [0..NOTICE_DEPTH-1] of notice_t;
  notice_count: 0..NOTICE_DEPTH;

-- PSN arithmetic modulo PSN_SPACE

function add(a: psn_t; b: span_t): psn_t;
begin
  return (a + b) % PSN_SPACE;
end;

function dist(a: psn_t; b: psn_t): psn_t;
begin
  return (b + PSN_SPACE - a) % PSN_SPACE;
end;

function before(a: psn_t; b: psn_t): boolean;
begin
  return dist(a, b) > 0 & dist(a, b) < PSN_SPACE / 2;
end;

function in_range(p: psn_t; low: psn_t; high: psn_t): boolean;
begin
  return dist(low, p) < dist(low, high);
end;


function open_count(e: epoch_t): 0..OPEN_COUNTS-1;
begin
  return e % OPEN_COUNTS;
end;

-- peer receive state

function peer_has(p: psn_t): boolean;
var offset: psn_t;
begin
  offset := dist(peer_base, p);
  if before(p, peer_base) then
    return true;
  elsif offset >= WINDOW then
    return false;
  else
    return peer_seen[offset];
  end;
end;

-- The network and ACK bags are unordered, so keep them sorted to store each
-- bag once.
function packet_key(p: packet_t): 0..PSN_SPACE*4*(OPENINGS+1);
begin
  return (p.psn * 2 + (p.open ? 1 : 0)) * (OPENINGS + 1) + p.epoch;
end;

function ack_key(a: ack_t): 0..PSN_SPACE*8*(OPENINGS+1);
begin
  return ((a.psn * 2 + (a.nack ? 1 : 0)) * 2 + (a.sack ? 1 : 0)) * (OPENINGS + 1) + a.epoch;
end;

procedure sort_bags();
var p: packet_t;
    a: ack_t;
begin
  for i: 0..NET_DEPTH-1 do
    for j: 0..NET_DEPTH-2 do
      if j + 1 < net_count & packet_key(net[j]) > packet_key(net[j+1]) then
        p := net[j];
        net[j] := net[j+1];
        net[j+1] := p;
      end;
    end;
  end;
  for i: 0..ACK_DEPTH-1 do
    for j: 0..ACK_DEPTH-2 do
      if j + 1 < ack_count & ack_key(ack_bag[j]) > ack_key(ack_bag[j+1]) then
        a := ack_bag[j];
        ack_bag[j] := ack_bag[j+1];
        ack_bag[j+1] := a;
      end;
    end;
  end;
end;

-- channel helpers

procedure send_cpl(status: status_t; first: psn_t);
begin
  assert cpl_count < CPL_DEPTH "completion queue overflow";
  cpl_queue[cpl_count].first := first;
  cpl_queue[cpl_count].status := status;
  cpl_count := cpl_count + 1;
end;

procedure send_rtx(kind: rtx_kind_t; p: psn_t);
begin
  assert rtx_count < RTX_DEPTH "retransmit queue overflow";
  rtx_queue[rtx_count].kind := kind;
  rtx_queue[rtx_count].psn := p;
  rtx_queue[rtx_count].epoch := ctx_epoch;
  rtx_count := rtx_count + 1;
end;

procedure send_rpt(kind: rpt_kind_t);
begin
  assert rpt_count < RPT_DEPTH "report queue overflow";
  rpt_queue[rpt_count].kind := kind;
  rpt_queue[rpt_count].retry := ctx_retry;
  rpt_queue[rpt_count].epoch := ctx_epoch;
  rpt_count := rpt_count + 1;
end;

procedure send_packet(p: psn_t; open: boolean);
begin
  -- a full network loses the packet
  if net_count < NET_DEPTH then
    net[net_count].psn := p;
    net[net_count].open := open;
    net[net_count].epoch := eng_epoch;
    net_count := net_count + 1;
    sort_bags();
  end;
end;

procedure send_ack(nack: boolean; p: psn_t; sack: boolean);
begin
  if ack_count < ACK_DEPTH then
    ack_bag[ack_count].nack := nack;
    ack_bag[ack_count].psn := p;
    ack_bag[ack_count].sack := sack;
    ack_bag[ack_count].epoch := peer_epoch;
    ack_count := ack_count + 1;
    sort_bags();
  end;
end;

-- slice: tracker and context

procedure pop_tracker();
begin
  for i: 0..TRACKER_SIZE-2 do
    tracker[i] := tracker[i+1];
  end;
  undefine tracker[TRACKER_SIZE-1];
  tracker_count := tracker_count - 1;
end;

procedure complete_acknowledged();
begin
  while tracker_count > 0 & tracker[0].last_known & before(tracker[0].last, ctx_base) do
    if tracker[0].refused then
      send_cpl(REFUSED, tracker[0].first);
    else
      assert peer_active & peer_epoch = ctx_epoch "completion before the peer saw the packets";
      for k: 0..WINDOW-1 do
        if k <= dist(tracker[0].first, tracker[0].last) then
          assert peer_has(add(tracker[0].first, k)) "completion before every packet was received";
        end;
      end;
      send_cpl(DONE, tracker[0].first);
    end;
    pop_tracker();
  end;
end;

procedure close_context();
begin
  ctx_open := false;
  undefine ctx_base;
  undefine ctx_next;
  undefine ctx_retry;
  undefine ctx_refusing;
  undefine bitmap;
  undefine tracker;
  tracker_count := 0;
end;

procedure refuse(first: boolean; p: psn_t);
begin
  ctx_refusing := true;
  if first then
    assert tracker_count < TRACKER_SIZE "work request lost with the tracker full";
    tracker[tracker_count].first := p;
    tracker[tracker_count].last := add(ctx_next, PSN_SPACE - 1);
    tracker[tracker_count].last_known := true;
    tracker[tracker_count].refused := true;
    tracker_count := tracker_count + 1;
  else
    tracker[tracker_count-1].last := add(ctx_next, PSN_SPACE - 1);
    tracker[tracker_count-1].last_known := true;
    tracker[tracker_count-1].refused := true;
  end;
  complete_acknowledged();
end;

procedure advance_base();
var old_base: psn_t;
    moved: psn_t;
begin
  old_base := ctx_base;
  while ctx_base != ctx_next & bitmap[0] do
    for i: 0..WINDOW-2 do
      bitmap[i] := bitmap[i+1];
    end;
    bitmap[WINDOW-1] := false;
    ctx_base := add(ctx_base, 1);
  end;
  moved := dist(old_base, ctx_base);
  if moved > 0 then
    ctx_retry := 0;
    if old_base % UPDATE_STEP + moved >= UPDATE_STEP then
      send_rtx(RTX_WINDOW, ctx_base);
    end;
  end;
  complete_acknowledged();
end;

procedure mark(p: psn_t);
begin
  if in_range(p, ctx_base, ctx_next) then
    bitmap[dist(ctx_base, p)] := true;
  end;
end;

-- slice: one op per event, in the order served

procedure serve_tx(ev: tx_t);
begin
  if ev.open & !ev.first then
    error "open without first";
  end;

  if ev.open & !ctx_open then
    ctx_open := true;
    ctx_epoch := ctx_epoch + 1;
    assert ctx_epoch = ev.epoch "open count out of step with the transmit engine";
    ctx_base := ev.psn;
    ctx_next := ev.psn;
    ctx_retry := 0;
    ctx_refusing := false;
    for i: 0..WINDOW-1 do
      bitmap[i] := false;
    end;
    undefine tracker;
    tracker_count := 0;
  elsif ev.open then
    error "open on an open connection";
  end;

  if ctx_open & ev.first then
    ctx_refusing := false;
  end;

  if !ctx_open then
    if ev.first then
      send_cpl(CLOSED, ev.psn);
    end;
  elsif !ev.first & ctx_refusing then
    -- later packet of a refused work request, dropped
  elsif !ev.first & (tracker_count = 0 | tracker[tracker_count-1].last_known) then
    error "packet outside any work request";
  elsif ev.psn != ctx_next
        | dist(ctx_base, ev.psn) >= WINDOW
        | (ev.first & tracker_count >= WR_LIMIT)
        | (ev.first & tracker_count > 0 & !tracker[tracker_count-1].last_known) then
    refuse(ev.first, ev.psn);
  else
    ctx_next := add(ev.psn, 1);
    if ev.first then
      tracker[tracker_count].first := ev.psn;
      tracker[tracker_count].last := ev.psn;
      tracker[tracker_count].last_known := ev.last;
      tracker[tracker_count].refused := false;
      tracker_count := tracker_count + 1;
    elsif ev.last then
      tracker[tracker_count-1].last := ev.psn;
      tracker[tracker_count-1].last_known := true;
    end;
  end;
end;

procedure serve_ack(ev: ack_t);
var c: psn_t;
    p: psn_t;
begin
  if !ctx_open then
    return;
  end;

  c := ev.psn;
  if ev.nack then
    if in_range(c, ctx_base, ctx_next) & !bitmap[dist(ctx_base, c)] then
      send_rtx(RTX_NACK, c);
      send_rpt(RPT_NACK);
    end;
  elsif before(ctx_next, c) then
    -- acknowledges a PSN never recorded, dropped
  elsif before(c, ctx_base) then
    if ev.sack then
      mark(add(c, 1));
    end;
    advance_base();
  else
    p := ctx_base;
    while p != c do
      mark(p);
      p := add(p, 1);
    end;
    if ev.sack then
      mark(add(c, 1));
    end;
    advance_base();
  end;
end;

procedure timer_expiry();
var sent: 0..RTX_BURST;
    p: psn_t;
begin
  sent := 0;
  p := ctx_base;
  while p != ctx_next & sent < RTX_BURST do
    if !bitmap[dist(ctx_base, p)] then
      send_rtx(RTX_TIMEOUT, p);
      sent := sent + 1;
    end;
    p := add(p, 1);
  end;
  if ctx_retry < RETRY_MAX then
    ctx_retry := ctx_retry + 1;
  end;
  send_rpt(RPT_TIMEOUT);
end;

procedure walk();
begin
  if ctx_open & open_count(pending_epoch) = open_count(ctx_epoch) then
    assert pending_epoch = ctx_epoch "late notice closed a reopened connection";
    while tracker_count > 0 do
      if tracker[0].refused then
        send_cpl(REFUSED, tracker[0].first);
      else
        send_cpl(UNREACHABLE, tracker[0].first);
      end;
      pop_tracker();
    end;
    close_context();
  end;
  pending := false;
  undefine pending_epoch;
end;

-- transmit engine

function quiet(): boolean;
begin
  return tx_count = 0 & net_count = 0 & ack_count = 0 & rtx_count = 0 & cpl_count = 0
         & rpt_count = 0 & notice_count = 0 & !pending & eng_wr_count = 0 & !eng_in_progress;
end;

-- Hold the engine while a message in flight is PSN_SPACE/2 behind its next PSN.
-- This stands for the bounded lifetime of packets in the network and keeps the
-- modulo comparisons meaningful at this small PSN space.
function stale_in_flight(): boolean;
begin
  return (exists i: 0..NET_DEPTH-1 do i < net_count & dist(net[i].psn, eng_next) >= PSN_SPACE/2 - 1 end)
       | (exists i: 0..ACK_DEPTH-1 do i < ack_count & dist(ack_bag[i].psn, eng_next) >= PSN_SPACE/2 - 1 end)
       | (exists i: 0..RTX_DEPTH-1 do i < rtx_count & dist(rtx_queue[i].psn, eng_next) >= PSN_SPACE/2 - 1 end);
end;

-- Keep every PSN relative to the engine's next PSN, which stays at 0, so that
-- states differing only by a PSN offset are stored once.
procedure shift(var p: psn_t);
begin
  if !isundefined(p) then
    p := add(p, PSN_SPACE - 1);
  end;
end;

procedure rebase();
begin
  shift(eng_base);
  shift(eng_open_psn);
  for i: 0..TRACKER_SIZE-1 do
    shift(eng_wr[i].first);
    shift(eng_wr[i].last);
    shift(tracker[i].first);
    shift(tracker[i].last);
  end;
  shift(ctx_base);
  shift(ctx_next);
  shift(peer_base);
  for i: 0..TX_DEPTH-1 do
    shift(tx_queue[i].psn);
  end;
  for i: 0..NET_DEPTH-1 do
    shift(net[i].psn);
  end;
  for i: 0..ACK_DEPTH-1 do
    shift(ack_bag[i].psn);
  end;
  for i: 0..RTX_DEPTH-1 do
    shift(rtx_queue[i].psn);
  end;
  for i: 0..CPL_DEPTH-1 do
    shift(cpl_queue[i].first);
  end;
  sort_bags();
end;

procedure engine_closed();
begin
  eng_open := false;
  eng_in_progress := false;
  undefine eng_base;
  undefine eng_open_psn;
end;

procedure engine_send(first: boolean; last: boolean; open: boolean; broke: boolean);
begin
  if broke then
    eng_errors := eng_errors + 1;
    eng_broke_limit := true;
  end;
  if eng_open & !eng_broke_limit & ctx_open & ctx_epoch = eng_epoch then
    assert dist(ctx_base, eng_next) < WINDOW "transmit engine beyond the window";
  end;
  tx_queue[tx_count].psn := eng_next;
  tx_queue[tx_count].first := first;
  tx_queue[tx_count].last := last;
  tx_queue[tx_count].open := open;
  tx_queue[tx_count].epoch := eng_epoch;
  tx_count := tx_count + 1;
  send_packet(eng_next, open);
  rebase();
  eng_in_progress := !last;
end;

-- Each step of the system is a procedure, so that the drain check below can take the
-- same steps as the rules.

procedure engine_take_completion();
var c: cpl_t;
begin
  c := cpl_queue[0];
  for i: 0..CPL_DEPTH-1 do
    if i + 1 < CPL_DEPTH then
      cpl_queue[i] := cpl_queue[i+1];
    end;
  end;
  undefine cpl_queue[CPL_DEPTH-1];
  cpl_count := cpl_count - 1;

  assert eng_wr_count > 0 "completion with no work request outstanding";
  assert c.first = eng_wr[0].first "completion out of order";
  if c.status = REFUSED then
    assert eng_wr[0].broke | (STRICT_REFUSAL = 0 & eng_wr[0].after_break) "work request refused although the transmit engine kept its limits";
  end;
  if (c.status = UNREACHABLE | c.status = CLOSED) & eng_wr[0].epoch = eng_epoch & eng_open then
    engine_closed();
  end;

  for i: 0..TRACKER_SIZE-2 do
    eng_wr[i] := eng_wr[i+1];
  end;
  undefine eng_wr[TRACKER_SIZE-1];
  eng_wr_count := eng_wr_count - 1;
end;

procedure engine_take_retransmit();
var r: rtx_t;
    current: boolean;
begin
  r := rtx_queue[0];
  for i: 0..RTX_DEPTH-1 do
    if i + 1 < RTX_DEPTH then
      rtx_queue[i] := rtx_queue[i+1];
    end;
  end;
  undefine rtx_queue[RTX_DEPTH-1];
  rtx_count := rtx_count - 1;

  -- the engine cannot tell which opening a request belongs to, only its PSN range
  current := eng_open & r.epoch = eng_epoch;
  if r.kind = RTX_WINDOW then
    if eng_open & dist(eng_base, r.psn) > 0 & dist(eng_base, r.psn) <= dist(eng_base, eng_next) then
      assert current "window update from an earlier opening moved the window";
      eng_base := r.psn;
    else
      assert !current "window update outside the outstanding PSNs";
    end;
  else
    if eng_open & in_range(r.psn, eng_base, eng_next) then
      send_packet(r.psn, r.psn = eng_open_psn);
    else
      assert !current "retransmit request for a PSN not sent";
    end;
  end;
end;

procedure peer_receive(i: 0..NET_DEPTH-1; reply: 0..1);
var p: packet_t;
    offset: psn_t;
begin
  p := net[i];
  for j: 0..NET_DEPTH-2 do
    if j >= i then
      net[j] := net[j+1];
    end;
  end;
  undefine net[NET_DEPTH-1];
  net_count := net_count - 1;

  if p.open & (!peer_active | p.epoch > peer_epoch) then
    peer_active := true;
    peer_epoch := p.epoch;
    peer_base := p.psn;
    for j: 0..WINDOW-1 do
      peer_seen[j] := false;
    end;
  end;

  if peer_active & p.epoch = peer_epoch then
    offset := dist(peer_base, p.psn);
    if offset < WINDOW then
      peer_seen[offset] := true;
    end;
    while peer_seen[0] do
      peer_base := add(peer_base, 1);
      for j: 0..WINDOW-2 do
        peer_seen[j] := peer_seen[j+1];
      end;
      peer_seen[WINDOW-1] := false;
    end;

    -- a packet beyond a hole may be answered with a NACK for the hole
    if reply = 1 & peer_seen[1] then
      send_ack(true, peer_base, false);
    else
      send_ack(false, peer_base, peer_seen[1]);
    end;
  end;
end;

procedure take_ack(i: 0..ACK_DEPTH-1; lose: boolean);
var a: ack_t;
begin
  a := ack_bag[i];
  for j: 0..ACK_DEPTH-2 do
    if j >= i then
      ack_bag[j] := ack_bag[j+1];
    end;
  end;
  undefine ack_bag[ACK_DEPTH-1];
  ack_count := ack_count - 1;

  if !lose then
    serve_ack(a);
  end;
end;

procedure take_tx();
var ev: tx_t;
begin
  ev := tx_queue[0];
  for i: 0..TX_DEPTH-1 do
    if i + 1 < TX_DEPTH then
      tx_queue[i] := tx_queue[i+1];
    end;
  end;
  undefine tx_queue[TX_DEPTH-1];
  tx_count := tx_count - 1;
  serve_tx(ev);
end;

procedure accept_notice(i: 0..NOTICE_DEPTH-1);
begin
  pending := true;
  pending_epoch := notice_bag[i].epoch;
  for j: 0..NOTICE_DEPTH-1 do
    if j >= i & j + 1 < NOTICE_DEPTH then
      notice_bag[j] := notice_bag[j+1];
    end;
  end;
  undefine notice_bag[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;
end;

-- a timeout at the retry limit always makes a notice, a NACK makes one when clean
-- entropy values run short
procedure take_report(notify: boolean);
begin
  if notify then
    notice_bag[notice_count].epoch := rpt_queue[0].epoch;
    notice_count := notice_count + 1;
  end;
  undefine rpt_queue[0];
  rpt_count := 0;
end;

function must_notify(): boolean;
begin
  return rpt_queue[0].kind = RPT_TIMEOUT & rpt_queue[0].retry >= RETRY_LIMIT;
end;

-- guards

function ack_room(): boolean;
begin
  return cpl_count + TRACKER_SIZE <= CPL_DEPTH & rtx_count < RTX_DEPTH & rpt_count < RPT_DEPTH;
end;

function timer_enabled(): boolean;
begin
  return ctx_open & ctx_base != ctx_next
         & rtx_count + RTX_BURST <= RTX_DEPTH & rpt_count < RPT_DEPTH;
end;

function walk_enabled(): boolean;
begin
  return pending & cpl_count + TRACKER_SIZE <= CPL_DEPTH;
end;

function last_packet_enabled(broke: boolean): boolean;
begin
  return eng_in_progress & tx_count < TX_DEPTH & !stale_in_flight()
         & ((!broke & dist(eng_base, eng_next) < WINDOW)
            | (broke & eng_errors < ENGINE_ERRORS & dist(eng_base, eng_next) >= WINDOW));
end;

function opening_psns(): 0..PSN_SPACE;
begin
  return eng_epoch = 1 ? FIRST_OPENING_PSNS : LATER_OPENING_PSNS;
end;

function finished(): boolean;
begin
  return quiet()
         & (eng_open -> eng_started = WORK_REQUESTS | dist(eng_open_psn, eng_next) = opening_psns())
         & (!eng_open -> eng_epoch = OPENINGS);
end;

-- transmit engine

ruleset size: 1..WR_PACKETS; broke: boolean do
  rule "engine starts a work request"
    !eng_in_progress & tx_count < TX_DEPTH & eng_wr_count < TRACKER_SIZE
    & (eng_open -> eng_started < WORK_REQUESTS & dist(eng_open_psn, eng_next) + size <= opening_psns())
    & (eng_open
       -> (!broke & eng_wr_count < WR_LIMIT & dist(eng_base, eng_next) < WINDOW)
          | (broke & eng_errors < ENGINE_ERRORS
             & (eng_wr_count >= WR_LIMIT | dist(eng_base, eng_next) >= WINDOW)))
    & (!eng_open -> !broke & eng_wr_count < WR_LIMIT & eng_epoch < OPENINGS
                    & size <= (eng_epoch = 0 ? FIRST_OPENING_PSNS : LATER_OPENING_PSNS))
    & !stale_in_flight()
  ==>
  var open: boolean;
  begin
    open := !eng_open;
    if open then
      -- reopen at the PSN after the last one sent before the close
      eng_open := true;
      eng_epoch := eng_epoch + 1;
      eng_base := eng_next;
      eng_open_psn := eng_next;
      eng_broke_limit := false;
      eng_started := 0;
    end;
    eng_started := eng_started + 1;
    eng_wr[eng_wr_count].first := eng_next;
    eng_wr[eng_wr_count].last := add(eng_next, size - 1);
    eng_wr[eng_wr_count].epoch := eng_epoch;
    eng_wr[eng_wr_count].broke := broke;
    eng_wr[eng_wr_count].after_break := eng_broke_limit;
    eng_wr_count := eng_wr_count + 1;
    engine_send(true, size = 1, open, broke);
  end;
end;

ruleset broke: boolean do
  rule "engine sends the last packet"
    last_packet_enabled(broke)
  ==>
  begin
    if broke then
      eng_wr[eng_wr_count-1].broke := true;
    end;
    engine_send(false, true, false, broke);
  end;
end;

rule "engine takes a completion"
  cpl_count > 0
==>
begin
  engine_take_completion();
end;

rule "engine takes a retransmit request"
  rtx_count > 0
==>
begin
  engine_take_retransmit();
end;

-- network and peer

ruleset i: 0..NET_DEPTH-1; reply: 0..1 do
  rule "peer receives a packet"
    i < net_count
  ==>
  begin
    peer_receive(i, reply);
  end;
end;

ruleset i: 0..NET_DEPTH-1 do
  rule "network loses a packet"
    i < net_count
  ==>
  begin
    for j: 0..NET_DEPTH-2 do
      if j >= i then
        net[j] := net[j+1];
      end;
    end;
    undefine net[NET_DEPTH-1];
    net_count := net_count - 1;
  end;
end;

ruleset i: 0..ACK_DEPTH-1; lose: boolean do
  rule "slice serves an ACK or NACK, or the network loses it"
    i < ack_count & (lose | ack_room())
  ==>
  begin
    take_ack(i, lose);
  end;
end;

-- slice ops

rule "slice serves a transmit event"
  tx_count > 0 & cpl_count < CPL_DEPTH
==>
begin
  take_tx();
end;

rule "timer expires"
  timer_enabled()
==>
begin
  timer_expiry();
end;

ruleset i: 0..NOTICE_DEPTH-1 do
  rule "slice accepts a notice"
    i < notice_count
  ==>
  begin
    accept_notice(i);
  end;
end;

rule "slice walks an unreachable connection"
  walk_enabled()
==>
begin
  walk();
end;

-- path monitor

ruleset notify: boolean do
  rule "path monitor takes a report"
    rpt_count > 0 & notice_count < NOTICE_DEPTH
    & (notify -> (rpt_queue[0].kind = RPT_NACK | must_notify()))
    & (!notify -> !must_notify())
  ==>
  begin
    take_report(notify);
  end;
end;

-- the run ends once the engine has used its openings and work requests and
-- everything has drained
rule "run complete"
  finished()
==>
begin
end;

-- Deadlock: from every state, with no loss and every message taken, the connection
-- drains and the engine can send again. The steps are taken in a fixed order of
-- priority, with the timer last, which is one of the paths that the rules allow.
rule "drain"
  !quiet()
==>
var steps: 0..DRAIN_STEPS;
    stuck: boolean;
begin
  steps := 0;
  stuck := false;
  while !stuck do
    assert steps < DRAIN_STEPS "connection does not drain";
    steps := steps + 1;
    if cpl_count > 0 then
      engine_take_completion();
    elsif rtx_count > 0 then
      engine_take_retransmit();
    elsif rpt_count > 0 & notice_count < NOTICE_DEPTH then
      take_report(must_notify());
    elsif notice_count > 0 then
      accept_notice(0);
    elsif walk_enabled() then
      walk();
    elsif tx_count > 0 then
      take_tx();
    elsif ack_count > 0 & ack_room() then
      take_ack(0, false);
    elsif net_count > 0 then
      peer_receive(0, 0);
    elsif last_packet_enabled(false) then
      engine_send(false, true, false, false);
    elsif timer_enabled() then
      timer_expiry();
    else
      stuck := true;
    end;
  end;
  assert quiet() "connection stuck before it drained";
  assert eng_open & eng_started < WORK_REQUESTS -> dist(eng_base, eng_next) < WINDOW "transmit engine stuck without window";
end;

startstate "all connections closed"
begin
  eng_open := false;
  eng_epoch := 0;
  eng_next := 0;
  undefine eng_base;
  undefine eng_open_psn;
  eng_in_progress := false;
  eng_started := 0;
  undefine eng_wr;
  eng_wr_count := 0;
  eng_errors := 0;
  eng_broke_limit := false;

  ctx_open := false;
  ctx_epoch := 0;
  undefine ctx_base;
  undefine ctx_next;
  undefine ctx_retry;
  undefine ctx_refusing;
  undefine bitmap;
  undefine tracker;
  tracker_count := 0;
  pending := false;
  undefine pending_epoch;

  peer_active := false;
  undefine peer_epoch;
  undefine peer_base;
  undefine peer_seen;

  undefine tx_queue;
  tx_count := 0;
  undefine net;
  net_count := 0;
  undefine ack_bag;
  ack_count := 0;
  undefine rtx_queue;
  rtx_count := 0;
  undefine cpl_queue;
  cpl_count := 0;
  undefine rpt_queue;
  rpt_count := 0;
  undefine notice_bag;
  notice_count := 0;
end;

-- acknowledged means received by the peer in this opening

invariant "acknowledged PSNs were received"
  ctx_open & tracker_count > 0
  -> forall i: 0..TRACKER_SIZE-1 do
       i < tracker_count & !tracker[i].refused & tracker[i].last_known
       & before(tracker[i].last, ctx_base)
       -> peer_active & peer_epoch = ctx_epoch
          & forall k: 0..PSN_SPACE/2-1 do
              dist(tracker[i].first, add(tracker[i].first, k)) <= dist(tracker[i].first, tracker[i].last)
              -> peer_has(add(tracker[i].first, k))
            end
     end;

invariant "bitmap marks only received PSNs"
  ctx_open
  -> forall i: 0..WINDOW-1 do
       bitmap[i] -> peer_active & peer_epoch = ctx_epoch & peer_has(add(ctx_base, i))
     end;

invariant "base never passes next"
  ctx_open -> dist(ctx_base, ctx_next) <= WINDOW;
