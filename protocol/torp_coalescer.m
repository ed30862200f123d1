-- ----------------------------------------------------------------------
-- torp_coalescer.m    Coalescing buffer pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  TILES          : 2;
  ROWS           : 2;
  ENTRIES        : 4;
  GRANT_ADVANCE  : 4;
  SUM_MAX        : 1;
  BUDGET         : 2;
  WAIT_LIMIT     : 2;
  SETTLE_LIMIT   : 2 * ENTRIES + 2;

  -- The tile request register (E0) is two stages ahead of the
  -- coalescer input register (E2).
  SEND_STAGE     : GRANT_ADVANCE - 2;

  -- Faults kept to show that the checks can fail
  WITHHOLD_GRANTS_IN_DRAIN : false;
  FAIR_GRANTS              : true;
  LOOKUP_PREVIOUS_ENTRY    : true;
  MERGE_IN_WRITE_CYCLE     : false;

  -- A nonzero value drives both tiles with a steady stream that visits
  -- the rows in turn, and ends the run after that many cycles, so the
  -- trace shows the grant pattern.
  RATE_TRACE               : 0;

type
  tile_t     : 0..TILES-1;
  row_t      : 0..ROWS-1;
  value_t    : 0..1;
  sum_t      : 0..SUM_MAX;
  exact_t    : 0..BUDGET;
  entry_t    : 0..ENTRIES-1;
  entries_t  : 0..ENTRIES;
  stage_t    : 1..GRANT_ADVANCE;
  wait_t     : 0..WAIT_LIMIT;
  settle_t   : 0..SETTLE_LIMIT;

  control_t  : enum { Run, Draining, Drained };
  port_t     : enum { PortIdle, PortWrite };
  event_t    : enum { NoEvent, Dispatch, Queue, EndTube };

  slot_t : record
    granted : boolean;
    tile    : tile_t;
    full    : boolean;
    row     : row_t;
    value   : value_t;
  end;

  entry_record_t : record
    row   : row_t;
    sum   : sum_t;
    exact : exact_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  control     : control_t;
  phase       : tile_t;
  descriptor  : array [tile_t] of boolean;
  walking     : array [tile_t] of boolean;
  queued      : array [tile_t] of boolean;
  wait        : array [tile_t] of wait_t;
  settle      : settle_t;

  pipe        : array [stage_t] of slot_t;
  waiting     : array [tile_t] of tile_t;
  waiters     : 0..TILES;

  valid       : entries_t;
  entries     : array [entry_t] of entry_record_t;
  allocated   : boolean;

  port        : port_t;
  read_data   : sum_t;
  read_exact  : exact_t;
  sram        : array [row_t] of sum_t;
  sram_exact  : array [row_t] of exact_t;
  overflow    : boolean;

  budget      : 0..BUDGET;
  added      : array [row_t] of exact_t;
  cycles      : 0..RATE_TRACE;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function saturate(a : 0..SUM_MAX*2) : sum_t;
begin
  if a > SUM_MAX then
    return SUM_MAX;
  endif;
  return a;
end;

function busy(t : tile_t) : boolean;
begin
  return walking[t] | queued[t];
end;

function in_flight() : boolean;
begin
  return exists s : stage_t do pipe[s].full endexists;
end;

function quiescent() : boolean;
begin
  return (forall t : tile_t do !descriptor[t] & !busy(t) endforall)
         & !in_flight();
end;

function reserved() : 0..GRANT_ADVANCE;
var n : 0..GRANT_ADVANCE;
begin
  n := 0;
  for s : stage_t do
    if pipe[s].granted then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function place(t : tile_t) : 0..TILES;
begin
  for i : tile_t do
    if i < waiters & waiting[i] = t then
      return i;
    endif;
  endfor;
  return waiters;
end;

-- The entry under read still takes merges, because its add happens in
-- the write cycle. The entry under write does not.
function lookup(r : row_t) : entries_t;
begin
  for i : entry_t do
    if i < valid & entries[i].row = r
       & !(i = 0 & port = PortWrite & !MERGE_IN_WRITE_CYCLE)
       & !(i = valid - 1 & allocated & !LOOKUP_PREVIOUS_ENTRY) then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function held(r : row_t) : 0..BUDGET*4;
var s : 0..BUDGET*4;
begin
  s := sram_exact[r];
  for i : entry_t do
    if i < valid & entries[i].row = r then
      s := s + entries[i].exact;
    endif;
  endfor;
  for k : stage_t do
    if pipe[k].full & pipe[k].row = r then
      s := s + pipe[k].value;
    endif;
  endfor;
  return s;
end;

procedure clear_slot(s : stage_t);
begin
  pipe[s].granted := false;
  undefine pipe[s].tile;
  pipe[s].full := false;
  undefine pipe[s].row;
  undefine pipe[s].value;
end;

procedure leave_waiting(t : tile_t);
var p : 0..TILES;
begin
  p := place(t);
  if p < waiters then
    for i : tile_t do
      if i >= p & i + 1 < waiters then
        waiting[i] := waiting[i + 1];
      endif;
    endfor;
    waiters := waiters - 1;
    undefine waiting[waiters];
  endif;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate
begin
  control := Run;
  phase := 0;
  for t : tile_t do
    descriptor[t] := false;
    walking[t] := false;
    queued[t] := false;
    wait[t] := 0;
  endfor;
  settle := 0;
  for s : stage_t do
    clear_slot(s);
  endfor;
  undefine waiting;
  waiters := 0;
  valid := 0;
  undefine entries;
  allocated := false;
  port := PortIdle;
  undefine read_data;
  undefine read_exact;
  for r : row_t do
    sram[r] := 0;
    sram_exact[r] := 0;
    added[r] := 0;
  endfor;
  overflow := false;
  budget := BUDGET;
  undefine cycles;
  if RATE_TRACE > 0 then
    cycles := 0;
    for t : tile_t do
      walking[t] := true;
      queued[t] := true;
    endfor;
  endif;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- A send happens this cycle when the slot entering E0 is granted to a
-- tile with a queued contribution.
function sending() : boolean;
begin
  return pipe[SEND_STAGE - 1].granted & queued[pipe[SEND_STAGE - 1].tile];
end;

-- The inputs of a cycle are one tile event, the payload that the tile
-- at E0 sends if it holds the grant, and whether its queue still holds
-- more after that send. Inputs that cannot matter are fixed, so that
-- they do not multiply the rules.
ruleset event : event_t; who : tile_t; r : row_t; v : value_t;
        more : boolean; drain : boolean do
rule "cycle"
  (event != NoEvent | who = 0)
  & (sending() | (r = 0 & v = 0 & !more))
  & (v = 0 | budget > 0)
  & (!drain | control = Run)
  & (RATE_TRACE = 0
     | (event = NoEvent & !drain & v = 0 & (more | !sending())
        & (r = cycles % ROWS | !sending())))
==>
var arriving : slot_t;
var hit : entries_t;
var grantable : 0..ENTRIES;
var grant : boolean;
var owner : tile_t;
var retired : boolean;
var sender : tile_t;
var valid_start : entries_t;
var head : entry_record_t;
begin

  -- Lookup and merge at E2
  arriving := pipe[GRANT_ADVANCE];
  retired := false;
  head := entries[0];
  if arriving.full then
    assert control != Drained "contribution after the drain was acknowledged";
    hit := lookup(arriving.row);
    if hit < ENTRIES then
      if entries[hit].sum + arriving.value > SUM_MAX then
        overflow := true;
      endif;
      entries[hit].sum := saturate(entries[hit].sum + arriving.value);
      entries[hit].exact := entries[hit].exact + arriving.value;
    endif;
  endif;
  allocated := false;

  -- Retire of the oldest entry, read in one cycle and written in the next
  valid_start := valid;
  if port = PortWrite then
    if read_data + head.sum > SUM_MAX then
      overflow := true;
    endif;
    sram[head.row] := saturate(read_data + head.sum);
    sram_exact[head.row] := read_exact + head.exact;
    undefine read_data;
    undefine read_exact;
    retired := true;
    port := PortIdle;
  elsif valid > 0 then
    read_data := sram[entries[0].row];
    read_exact := sram_exact[entries[0].row];
    port := PortWrite;
  endif;

  -- Grant for the slot that arrives GRANT_ADVANCE cycles from now
  owner := phase;
  if ENTRIES - valid > reserved() then
    grantable := ENTRIES - valid - reserved();
  else
    grantable := 0;
  endif;
  if WITHHOLD_GRANTS_IN_DRAIN & control != Run then
    grant := false;
  elsif FAIR_GRANTS then
    grant := grantable > place(owner);
  else
    grant := grantable > 0;
  endif;
  if grant then
    leave_waiting(owner);
    wait[owner] := 0;
  else
    if place(owner) = waiters then
      waiting[waiters] := owner;
      waiters := waiters + 1;
    endif;
    if queued[owner] then
      assert wait[owner] < WAIT_LIMIT "tile refused for a third rotation";
      wait[owner] := wait[owner] + 1;
    else
      wait[owner] := 0;
    endif;
  endif;

  -- Entry table written at E3, retired entry leaves
  if retired then
    for i : entry_t do
      if i + 1 < valid then
        entries[i] := entries[i + 1];
      endif;
    endfor;
    valid := valid - 1;
    undefine entries[valid];
  endif;
  if arriving.full & hit = ENTRIES then
    assert valid_start < ENTRIES "contribution lost: no free entry";
    entries[valid].row := arriving.row;
    entries[valid].sum := arriving.value;
    entries[valid].exact := arriving.value;
    valid := valid + 1;
    allocated := true;
  endif;

  -- Grant and contribution pipeline advance
  for s : stage_t do
    if s > 1 then
      pipe[GRANT_ADVANCE + 2 - s] := pipe[GRANT_ADVANCE + 1 - s];
    endif;
  endfor;
  clear_slot(1);
  pipe[1].granted := grant;
  pipe[1].tile := owner;

  -- Tile at E0 sends its queue head in a granted slot
  if pipe[SEND_STAGE].granted then
    sender := pipe[SEND_STAGE].tile;
    if queued[sender] then
      pipe[SEND_STAGE].full := true;
      pipe[SEND_STAGE].row := r;
      pipe[SEND_STAGE].value := v;
      if v = 1 then
        budget := budget - 1;
        added[r] := added[r] + 1;
      endif;
      queued[sender] := more;
    endif;
  endif;

  -- Dispatcher and walkers
  switch event
  case Dispatch:
    if control = Run & !busy(who) & !descriptor[who] then
      descriptor[who] := true;
    endif;
  case Queue:
    if walking[who] then
      queued[who] := true;
    endif;
  case EndTube:
    walking[who] := false;
  endswitch;
  for t : tile_t do
    if descriptor[t] & !(event = Dispatch & who = t) then
      descriptor[t] := false;
      walking[t] := true;
    endif;
  endfor;

  -- Drain request and acknowledge
  if control = Draining & quiescent() then
    assert settle < SETTLE_LIMIT "drain not acknowledged after the tiles went idle";
    settle := settle + 1;
  else
    settle := 0;
  endif;
  if drain then
    control := Draining;
  elsif control = Draining & quiescent() & valid = 0 & port = PortIdle then
    control := Drained;
    settle := 0;
  elsif control = Drained then
    for k : row_t do
      assert sram[k] = saturate(added[k]) "row sum differs after drain";
      assert sram_exact[k] = added[k] "contribution lost or doubled";
    endfor;
    assert overflow = (exists k : row_t do added[k] > SUM_MAX endexists)
      "overflow flag differs after drain";
    control := Run;
    for k : row_t do
      sram[k] := 0;
      sram_exact[k] := 0;
      added[k] := 0;
    endfor;
    overflow := false;
    budget := BUDGET;
  endif;

  phase := (phase + 1) % TILES;
  if RATE_TRACE > 0 then
    cycles := cycles + 1;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no contribution lost or doubled"
  forall k : row_t do held(k) = added[k] endforall;

invariant "entry sums saturate their exact sums"
  forall i : entry_t do
    i < valid -> entries[i].sum = saturate(entries[i].exact)
  endforall;

invariant "one entry per row"
  forall i : entry_t do forall j : entry_t do
    (i < valid & j < valid & i < j) -> entries[i].row != entries[j].row
  endforall endforall;

invariant "overflow only when a row exceeds the maximum"
  overflow -> exists k : row_t do added[k] > SUM_MAX endexists;

invariant "rate trace ends"
  RATE_TRACE = 0 | cycles < RATE_TRACE;
