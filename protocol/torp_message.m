-- ----------------------------------------------------------------------
-- torp_message.m    Slot, grant, contribution and retire messages
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------

const
  TILES       : 2;
  ROWS        : 2;
  ENTRIES     : 2;
  QUEUE       : 1;
  WINDOW      : 2;
  BUDGET      : 2;

  -- Faults kept to show that the checks can fail
  WITHHOLD_GRANTS_IN_DRAIN : false;
  FAIR_GRANTS              : true;

type
  tile_t     : 0..TILES-1;
  row_t      : 0..ROWS-1;
  value_t    : 0..1;
  sum_t      : 0..BUDGET;
  entry_t    : 0..ENTRIES-1;
  entries_t  : 0..ENTRIES;
  queue_t    : 0..QUEUE-1;
  queued_t   : 0..QUEUE;
  window_t   : 0..WINDOW-1;
  offers_t   : 0..WINDOW;
  budget_t   : 0..BUDGET;

  offer_kind_t : enum { Grant, Refuse };
  reply_kind_t : enum { Contribution, Unused };
  control_t    : enum { Run, Draining, Drained };
  port_t       : enum { PortIdle, PortRead, PortWrite };

  contribution_t : record
    row   : row_t;
    value : value_t;
  end;

  offer_t : record
    full : boolean;
    kind : offer_kind_t;
  end;

  reply_t : record
    full         : boolean;
    kind         : reply_kind_t;
    contribution : contribution_t;
  end;

  slot_t : record
    tile    : tile_t;
    granted : boolean;
  end;

  entry_record_t : record
    row      : row_t;
    sum      : sum_t;
    retiring : boolean;
  end;

  tile_record_t : record
    walking : boolean;
    count   : queued_t;
    queue   : array [queue_t] of contribution_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  control    : control_t;
  descriptor : array [tile_t] of boolean;
  tiles      : array [tile_t] of tile_record_t;

  offer      : array [tile_t] of offer_t;
  reply      : array [tile_t] of reply_t;

  next_owner : tile_t;
  offers     : offers_t;
  slots      : array [window_t] of slot_t;
  waiting    : array [tile_t] of tile_t;
  waiters    : 0..TILES;

  valid      : entries_t;
  entries    : array [entry_t] of entry_record_t;

  port       : port_t;
  port_row   : row_t;
  port_sum   : sum_t;
  sram       : array [row_t] of sum_t;

  budget     : budget_t;
  added     : array [row_t] of sum_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function busy(t : tile_t) : boolean;
begin
  return tiles[t].walking | tiles[t].count > 0;
end;

function free_entries() : entries_t;
begin
  return ENTRIES - valid;
end;

function reserved() : offers_t;
var n : offers_t;
begin
  n := 0;
  for i : window_t do
    if i < offers & slots[i].granted then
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

function contribution_in_flight() : boolean;
begin
  return exists t : tile_t do
    reply[t].full & reply[t].kind = Contribution
  endexists;
end;

-- Grants go on during a drain until this holds, because a busy tile can
-- finish only through them.
function quiescent() : boolean;
begin
  return (forall t : tile_t do !descriptor[t] & !busy(t) endforall)
         & !contribution_in_flight();
end;

function open_entry(r : row_t) : entries_t;
begin
  for i : entry_t do
    if i < valid & entries[i].row = r & !entries[i].retiring then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function held(r : row_t) : sum_t;
var s : 0..BUDGET*4;
begin
  s := sram[r];
  for i : entry_t do
    if i < valid & entries[i].row = r & !entries[i].retiring then
      s := s + entries[i].sum;
    endif;
  endfor;
  if port != PortIdle & port_row = r then
    s := s + port_sum;
  endif;
  for t : tile_t do
    for q : queue_t do
      if q < tiles[t].count & tiles[t].queue[q].row = r then
        s := s + tiles[t].queue[q].value;
      endif;
    endfor;
    if reply[t].full & reply[t].kind = Contribution
       & reply[t].contribution.row = r then
      s := s + reply[t].contribution.value;
    endif;
  endfor;
  assert s <= BUDGET "held sum out of range";
  return s;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

procedure clear_offer(t : tile_t);
begin
  offer[t].full := false;
  undefine offer[t].kind;
end;

procedure clear_reply(t : tile_t);
begin
  reply[t].full := false;
  undefine reply[t].kind;
  undefine reply[t].contribution;
end;

startstate
begin
  control := Run;
  for t : tile_t do
    descriptor[t] := false;
    tiles[t].walking := false;
    tiles[t].count := 0;
    undefine tiles[t].queue;
    clear_offer(t);
    clear_reply(t);
  endfor;
  undefine waiting;
  waiters := 0;
  next_owner := 0;
  offers := 0;
  undefine slots;
  valid := 0;
  undefine entries;
  port := PortIdle;
  undefine port_row;
  undefine port_sum;
  for r : row_t do
    sram[r] := 0;
    added[r] := 0;
  endfor;
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------

-- The descriptor waits in the top's register at the lowest idle tile.
rule "dispatcher accepts an event"
  control = Run
  & exists t : tile_t do !busy(t) & !descriptor[t] endexists
==>
var chosen : tile_t;
begin
  chosen := 0;
  for t : tile_t do
    if !busy(t) & !descriptor[t] then
      chosen := t;
    endif;
  endfor;
  for t : tile_t do
    if !busy(t) & !descriptor[t] & t < chosen then
      chosen := t;
    endif;
  endfor;
  descriptor[chosen] := true;
end;

-- ----------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------

ruleset t : tile_t do

  rule "tile takes its descriptor"
    descriptor[t]
  ==>
  begin
    assert !busy(t) "descriptor reached a busy tile";
    descriptor[t] := false;
    tiles[t].walking := true;
  end;

  ruleset r : row_t; v : value_t do
    rule "walker queues a contribution"
      tiles[t].walking & tiles[t].count < QUEUE & (v = 0 | budget > 0)
    ==>
    begin
      tiles[t].queue[tiles[t].count].row := r;
      tiles[t].queue[tiles[t].count].value := v;
      tiles[t].count := tiles[t].count + 1;
      if v = 1 then
        budget := budget - 1;
        added[r] := added[r] + 1;
      endif;
    end;
  endruleset;

  rule "walker ends the tube"
    tiles[t].walking
  ==>
  begin
    tiles[t].walking := false;
  end;

  rule "tile answers a grant"
    offer[t].full & offer[t].kind = Grant
  ==>
  begin
    assert !reply[t].full "second reply before the first was taken";
    clear_offer(t);
    reply[t].full := true;
    if tiles[t].count > 0 then
      reply[t].kind := Contribution;
      reply[t].contribution := tiles[t].queue[0];
      for q : queue_t do
        if q + 1 < tiles[t].count then
          tiles[t].queue[q] := tiles[t].queue[q + 1];
        endif;
      endfor;
      tiles[t].count := tiles[t].count - 1;
      undefine tiles[t].queue[tiles[t].count];
    else
      reply[t].kind := Unused;
    endif;
  end;

  rule "tile takes a refusal"
    offer[t].full & offer[t].kind = Refuse
  ==>
  begin
    clear_offer(t);
  end;

endruleset;

-- ----------------------------------------------------------------------
-- Bank grants
-- ----------------------------------------------------------------------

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

-- A grant needs an entry for it and for every granted slot still open.
-- Refused tiles wait in refusal order, and each one is granted only when
-- entries remain for every tile ahead of it, so a later tile never takes
-- the entry that an earlier refused tile is owed.
rule "bank offers the next slot"
  offers < WINDOW
==>
var owner : tile_t;
var grantable : 0..ENTRIES;
var grant : boolean;
begin
  owner := next_owner;
  assert !offer[owner].full "offer sent over an unread offer";

  if free_entries() > reserved() then
    grantable := free_entries() - reserved();
  else
    grantable := 0;
  endif;

  if WITHHOLD_GRANTS_IN_DRAIN & control != Run then
    grant := false;
  elsif !FAIR_GRANTS then
    grant := grantable > 0;
  else
    grant := grantable > place(owner);
  endif;

  offer[owner].full := true;
  slots[offers].tile := owner;
  slots[offers].granted := grant;
  offers := offers + 1;
  if grant then
    offer[owner].kind := Grant;
    assert grantable > place(owner) "entry owed to an earlier refused tile taken";
    leave_waiting(owner);
  else
    offer[owner].kind := Refuse;
    if place(owner) = waiters then
      waiting[waiters] := owner;
      waiters := waiters + 1;
    endif;
  endif;

  if owner = TILES - 1 then
    next_owner := 0;
  else
    next_owner := owner + 1;
  endif;
end;

procedure pop_slot();
begin
  for i : window_t do
    if i + 1 < offers then
      slots[i] := slots[i + 1];
    endif;
  endfor;
  offers := offers - 1;
  undefine slots[offers];
end;

rule "refused slot passes"
  offers > 0 & !slots[0].granted & !offer[slots[0].tile].full
==>
begin
  pop_slot();
end;

-- ----------------------------------------------------------------------
-- Coalescing entries
-- ----------------------------------------------------------------------

-- Slots are taken in time order, so a reply waits in the tile's channel
-- until its slot is the oldest one open.
ruleset t : tile_t do
  rule "bank takes a reply"
    reply[t].full & offers > 0 & slots[0].tile = t
  ==>
  var hit : entries_t;
  var c : contribution_t;
  begin
    assert offers > 0 & slots[0].granted & slots[0].tile = t
      "reply for a slot that was not granted";
    assert control != Drained | reply[t].kind = Unused
      "contribution after the drain was acknowledged";
    pop_slot();

    if reply[t].kind = Contribution then
      c := reply[t].contribution;
      hit := open_entry(c.row);
      if hit < ENTRIES then
        entries[hit].sum := entries[hit].sum + c.value;
      else
        assert valid < ENTRIES "contribution lost: no free entry";
        entries[valid].row := c.row;
        entries[valid].sum := c.value;
        entries[valid].retiring := false;
        valid := valid + 1;
      endif;
    endif;
    clear_reply(t);
  end;
endruleset;

-- Retire timing is left free here, so the order of grants is checked
-- against every retire policy and SRAM latency.
rule "retire starts"
  port = PortIdle & valid > 0 & !entries[0].retiring
==>
begin
  entries[0].retiring := true;
  port := PortRead;
  port_row := entries[0].row;
  port_sum := entries[0].sum;
end;

rule "retire reads"
  port = PortRead
==>
begin
  port := PortWrite;
end;

rule "retire writes"
  port = PortWrite
==>
begin
  assert valid > 0 & entries[0].retiring & entries[0].row = port_row
    "retire done for an entry not under retirement";
  sram[port_row] := sram[port_row] + port_sum;
  port := PortIdle;
  undefine port_row;
  undefine port_sum;
  for i : entry_t do
    if i + 1 < valid then
      entries[i] := entries[i + 1];
    endif;
  endfor;
  valid := valid - 1;
  undefine entries[valid];
end;

-- ----------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------

rule "mode change or BIST start requests a drain"
  control = Run
==>
begin
  control := Draining;
end;

rule "drain is acknowledged"
  control = Draining & quiescent() & valid = 0 & port = PortIdle
==>
begin
  control := Drained;
  for r : row_t do
    assert sram[r] = added[r] "row sum differs after drain";
  endfor;
end;

-- Unload reads the slab and clears it, and the next batch starts.
rule "unload clears the slab"
  control = Drained
==>
begin
  control := Run;
  for r : row_t do
    sram[r] := 0;
    added[r] := 0;
  endfor;
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no contribution lost or doubled"
  forall r : row_t do held(r) = added[r] endforall;

invariant "one open entry per row"
  forall i : entry_t do forall j : entry_t do
    (i < valid & j < valid & i != j
     & !entries[i].retiring & !entries[j].retiring)
    -> entries[i].row != entries[j].row
  endforall endforall;

invariant "grants never exceed free entries"
  reserved() <= free_entries();

invariant "only the oldest entry retires"
  forall i : entry_t do (i > 0 & i < valid) -> !entries[i].retiring endforall;

liveness "drain completes"
  control != Draining;

liveness "tile 0 empties its queue"
  tiles[0].count = 0;

liveness "tile 1 empties its queue"
  tiles[1].count = 0;
