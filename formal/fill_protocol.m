-- ----------------------------------------------------------------
-- fill_protocol.m
-- Block requests and fills between fetch and fabric
-- ----------------------------------------------------------------

-- Sizes
const
  TRACKS  : 2;
  SLOTS   : 2;
  BLOCKS  : 4;
  BEATS   : 2;
  DEPTH   : 3;
  LATENCY : 4;

type
  track_t : scalarset(TRACKS);
  slot_t  : 0..SLOTS-1;
  block_t : 0..BLOCKS-1;
  beat_t  : 0..BEATS-1;
  age_t   : 0..LATENCY;
  count_t : 0..DEPTH;
  entry_t : 0..DEPTH-1;

  word_t : record
    block : block_t;
    beat  : beat_t;
  end;

  slot_state : record
    valid       : boolean;
    outstanding : boolean;
    stale       : boolean;
    block       : block_t;
    data        : array [beat_t] of word_t;
  end;

  request_t : record
    track : track_t;
    slot  : slot_t;
    block : block_t;
  end;

  entry_state : record
    request : request_t;
    age     : age_t;
  end;

-- Fetch predictor
var
  window    : array [track_t] of block_t;
  slot      : array [track_t] of array [slot_t] of slot_state;
  req_valid  : boolean;
  req        : request_t;
  rx_beat    : beat_t;
  resetting  : boolean;
  reset_aged : boolean;
  hold       : 0..LATENCY;
  drain      : boolean;
  quiet      : boolean;

-- Fabric
var
  queue     : array [entry_t] of entry_state;
  count     : count_t;
  sending   : boolean;
  current   : entry_t;
  beat      : beat_t;
  sent      : boolean;

-- Window geometry
function target(t : track_t; s : slot_t) : block_t;
begin
  return (window[t] + (s + SLOTS - window[t] % SLOTS) % SLOTS) % BLOCKS;
end;

function holds(t : track_t; s : slot_t) : boolean;
begin
  for k : beat_t do
    if isundefined(slot[t][s].data[k].block) then
      return false;
    endif;
    if slot[t][s].data[k].block != target(t, s) | slot[t][s].data[k].beat != k then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_slot(t : track_t; s : slot_t);
begin
  slot[t][s].valid := false;
  slot[t][s].outstanding := false;
  slot[t][s].stale := false;
  undefine slot[t][s].block;
  undefine slot[t][s].data;
end;

procedure clear_fetch();
begin
  for t : track_t do
    window[t] := 0;
    for s : slot_t do
      clear_slot(t, s);
    endfor;
  endfor;
  req_valid := false;
  undefine req;
  rx_beat := 0;
  hold := 0;
  drain := false;
end;

-- The fabric meets L_MAX: with one beat per period, the fill that goes
-- first and then the others, oldest first, all end within LATENCY periods.
-- A first beat comes at the earliest in the period after the handshake.
function meets(first : 0..DEPTH; start : 0..1; added : boolean; aged : 0..1) : boolean;
var c : 0..DEPTH * BEATS + 1;
begin
  c := start;
  if first < DEPTH then
    if sending then
      c := c + BEATS - beat;
    else
      c := c + BEATS;
    endif;
    if queue[first].age + aged + c - 1 > LATENCY then
      return false;
    endif;
  endif;
  for a := LATENCY + 1 to 0 by -1 do
    for i : entry_t do
      if i < count & i != first & queue[i].age + aged = a then
        if a = 0 & c = 0 then
          c := 1;
        endif;
        c := c + BEATS;
        if a + c - 1 > LATENCY then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  if added then
    if c = 0 then
      c := 1;
    endif;
    c := c + BEATS;
    if c - 1 > LATENCY then
      return false;
    endif;
  endif;
  return true;
end;

-- Fabric queue removal keeps used entries packed at the bottom
procedure retire(e : entry_t);
begin
  for i : entry_t do
    if i >= e & i < count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[count - 1];
  count := count - 1;
end;

startstate "power up"
begin
  clear_fetch();
  resetting := false;
  reset_aged := false;
  quiet := false;
  undefine queue;
  count := 0;
  sending := false;
  undefine current;
  undefine beat;
  sent := false;
end;

-- Request from an invalid idle slot
ruleset t : track_t; s : slot_t do
  rule "request"
    !resetting & hold = 0 & !drain & !req_valid
    & !slot[t][s].valid & !slot[t][s].outstanding
  ==>
  begin
    slot[t][s].outstanding := true;
    slot[t][s].block := target(t, s);
    req_valid := true;
    req.track := t;
    req.slot := s;
    req.block := target(t, s);
  end;
endruleset;

-- Request handshake
rule "handshake"
  req_valid & count < DEPTH
  & meets(sending ? current : DEPTH, sent ? 1 : 0, true, 0)
==>
begin
  for i : entry_t do
    if i < count then
      assert !(queue[i].request.track = req.track & queue[i].request.slot = req.slot)
        "order: second request for a slot whose fill is outstanding";
    endif;
  endfor;
  queue[count].request := req;
  queue[count].age := 0;
  count := count + 1;
  req_valid := false;
  undefine req;
end;

-- Fill beat, one per period, in any order between requests, never
-- interleaved. Periods in which fill_tready holds the fabric are left out,
-- as they do not count towards L_MAX. fill_tready is 0 during reset.
ruleset e : entry_t do
  rule "fill beat"
    !sent & !resetting
    & ((sending & current = e)
       | (!sending & e < count & queue[e].age > 0 & meets(e, 0, false, 0)))
  ==>
  var r : request_t; k : beat_t; last : boolean;
  begin
    if !sending then
      sending := true;
      current := e;
      beat := 0;
    endif;
    r := queue[e].request;
    k := beat;
    last := (k = BEATS - 1);
    sent := true;

    if !resetting then
      if hold > 0 | drain then
        drain := !last;
      else
        assert slot[r.track][r.slot].outstanding "ownership: fill for a slot with no outstanding request";
        assert slot[r.track][r.slot].block = r.block "ownership: fill of another request for the slot";
        if !slot[r.track][r.slot].stale then
          assert !slot[r.track][r.slot].valid "ownership: fill written into a valid slot";
          slot[r.track][r.slot].data[rx_beat].block := r.block;
          slot[r.track][r.slot].data[rx_beat].beat := k;

          -- The lane's fill done is taken at the last beat here
          if last then
            slot[r.track][r.slot].valid := true;
            slot[r.track][r.slot].outstanding := false;
            undefine slot[r.track][r.slot].block;
          endif;
        elsif last then
          clear_slot(r.track, r.slot);
        endif;
        if last then
          rx_beat := 0;
        else
          rx_beat := rx_beat + 1;
        endif;
      endif;
    endif;

    if last then
      sending := false;
      undefine current;
      undefine beat;
      retire(e);
    else
      beat := beat + 1;
    endif;
  end;
endruleset;

-- One clock period. The fabric is held while the core is in reset, so
-- the ages of its requests stand still.
rule "tick"
  (count > 0 | hold > 0 | (resetting & !reset_aged))
  & (resetting | meets(sending ? current : DEPTH, 0, false, 1))
==>
begin
  sent := false;
  if !resetting then
    for i : entry_t do
      if i < count then
        queue[i].age := queue[i].age + 1;
      endif;
    endfor;
  endif;
  if hold > 0 then
    hold := hold - 1;
  endif;
  if resetting then
    reset_aged := true;
  endif;
end;

-- Window jump (sweep update, reversal or locate)
ruleset t : track_t; b : block_t do
  rule "move window"
    !resetting & !quiet & b != window[t]
  ==>
  var old : array [slot_t] of block_t;
  begin
    for s : slot_t do
      old[s] := target(t, s);
    endfor;
    window[t] := b;
    for s : slot_t do
      if target(t, s) != old[s] then
        if slot[t][s].valid then
          slot[t][s].valid := false;
          undefine slot[t][s].data;
        endif;
        if slot[t][s].outstanding then
          slot[t][s].stale := true;
          undefine slot[t][s].data;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- Core reset, asserted for at least one period
rule "reset assert"
  !resetting & !quiet
==>
begin
  clear_fetch();
  resetting := true;
  reset_aged := false;
end;

-- Drop beats for LATENCY periods, then through the tlast of a fill in progress
rule "reset release"
  resetting & reset_aged
==>
begin
  resetting := false;
  reset_aged := false;
  hold := LATENCY;
  drain := false;
end;

-- Positions stop moving and resets end. The fill liveness and the stuck
-- check apply from here on.
rule "stop moving"
  !quiet
==>
begin
  quiet := true;
end;

rule "windows full"
  quiet & forall t : track_t do forall s : slot_t do slot[t][s].valid endforall endforall
==>
begin
end;

-- Properties
invariant "data: a valid slot holds its window block"
  forall t : track_t do forall s : slot_t do
    slot[t][s].valid -> (!slot[t][s].outstanding & holds(t, s))
  endforall endforall;

invariant "ownership: a stale slot is outstanding"
  forall t : track_t do forall s : slot_t do
    slot[t][s].stale -> slot[t][s].outstanding
  endforall endforall;

liveness "every window fills"
  quiet -> forall t : track_t do forall s : slot_t do
    slot[t][s].valid
  endforall endforall;
