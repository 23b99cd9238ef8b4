-- ----------------------------------------------------------------
-- window_pipeline.m
-- Fetch window update pipeline, cycle by cycle
-- ----------------------------------------------------------------

-- Sizes
const
  TRACKS : 1;
  SLOTS  : 2;
  BLOCKS : 4;
  WORDS  : 2;
  DEPTH  : 2;
  QUEUE  : 2;

-- Frame timeline. Sweep position 0 belongs to the other tracks of the
-- lane. Track t holds position t+1: read at 4+2t, queried at 5+2t,
-- checked at 6+2t, answered (mute, descriptor, window update) at 7+2t.
-- The lane shows busy one cycle after a descriptor.
const
  OTHER_ANSWER : 5;
  LAST_ANSWER  : 5 + 2 * TRACKS;
  IDLE         : LAST_ANSWER + 2;

type
  track_t        : 0..TRACKS-1;
  slot_t         : 0..SLOTS-1;
  block_t        : 0..BLOCKS-1;
  word_t         : 0..WORDS-1;
  cycle_t        : 0..IDLE;
  entry_t        : 0..DEPTH-1;
  fabric_count_t : 0..DEPTH;
  queue_index_t  : 0..QUEUE-1;
  queue_count_t  : 0..QUEUE;
  span_t         : 0..1;

  slot_state : record
    valid       : boolean;
    outstanding : boolean;
    stale       : boolean;
    block       : block_t;
    data        : array [word_t] of block_t;
  end;

  track_state : record
    -- sequencer
    position : block_t;
    moving   : boolean;
    staged   : block_t;
    commit   : boolean;
    captured : boolean;
    located  : block_t;
    -- window query in flight
    query    : boolean;
    active   : boolean;
    target   : block_t;
    span     : span_t;
    held     : boolean;
    -- fetch predictor
    window   : block_t;
    locate   : block_t;
    slot     : array [slot_t] of slot_state;
    -- descriptor in the lane
    pending  : boolean;
    muted    : boolean;
    reads    : block_t;
  end;

  request_t : record
    track : track_t;
    slot  : slot_t;
    block : block_t;
  end;

  fill_word : record
    track : track_t;
    slot  : slot_t;
    word  : word_t;
    block : block_t;
  end;

  state_t : record
    cycle        : cycle_t;
    visited      : boolean;
    track        : array [track_t] of track_state;
    -- request register and arbiter
    req_valid    : boolean;
    req          : request_t;
    turn         : track_t;
    -- fill receive
    rx_open      : boolean;
    rx_keep      : boolean;
    -- fabric
    fabric       : array [entry_t] of request_t;
    fabric_count : fabric_count_t;
    sending      : boolean;
    current      : entry_t;
    beat         : word_t;
    offered      : boolean;
    -- lane
    others       : boolean;
    descriptors  : 0..TRACKS;
    busy         : boolean;
    queue        : array [queue_index_t] of fill_word;
    queue_count  : queue_count_t;
    write_on     : boolean;
    write        : fill_word;
    done         : boolean;
    done_track   : track_t;
    done_slot    : slot_t;
  end;

var
  st : state_t;

-- Window geometry: the window is [lo, lo+SLOTS-1], block b lives in slot b mod SLOTS
function slot_block(lo : block_t; s : slot_t) : block_t;
begin
  return (lo + (s + SLOTS - lo % SLOTS) % SLOTS) % BLOCKS;
end;

function query_cycle(t : track_t) : cycle_t;
begin
  return 5 + 2 * t;
end;

-- Locates wait from the commit capture until the lane shows the last descriptor
function sweep_running(c : cycle_t) : boolean;
begin
  return c <= LAST_ANSWER + 1;
end;

function rotate(b : block_t; p : block_t) : block_t;
begin
  return (b + BLOCKS - p) % BLOCKS;
end;

procedure move_window(var x : track_state; old_lo : block_t; new_lo : block_t);
begin
  x.window := new_lo;
  for s : slot_t do
    if slot_block(old_lo, s) != slot_block(new_lo, s) then
      if x.slot[s].valid then
        x.slot[s].valid := false;
        undefine x.slot[s].data;
      endif;
      if x.slot[s].outstanding then
        x.slot[s].stale := true;
        undefine x.slot[s].data;
      endif;
    endif;
  endfor;
end;

-- Block numbers are kept relative to the track's position, so that states
-- that differ only by a translation of every block of a track coincide.
procedure normalize(t : track_t);
var p : block_t; d : slot_t; old : array [slot_t] of slot_state; n : slot_t;
begin
  p := st.track[t].position;
  if p != 0 then
    d := p % SLOTS;
    st.track[t].position := 0;
    st.track[t].window := rotate(st.track[t].window, p);
    if !isundefined(st.track[t].staged) then
      st.track[t].staged := rotate(st.track[t].staged, p);
    endif;
    if !isundefined(st.track[t].located) then
      st.track[t].located := rotate(st.track[t].located, p);
    endif;
    if !isundefined(st.track[t].target) then
      st.track[t].target := rotate(st.track[t].target, p);
    endif;
    if !isundefined(st.track[t].locate) then
      st.track[t].locate := rotate(st.track[t].locate, p);
    endif;
    if !isundefined(st.track[t].reads) then
      st.track[t].reads := rotate(st.track[t].reads, p);
    endif;
    old := st.track[t].slot;
    for s : slot_t do
      n := (s + SLOTS - d) % SLOTS;
      st.track[t].slot[n] := old[s];
      if !isundefined(old[s].block) then
        st.track[t].slot[n].block := rotate(old[s].block, p);
      endif;
      for k : word_t do
        if !isundefined(old[s].data[k]) then
          st.track[t].slot[n].data[k] := rotate(old[s].data[k], p);
        endif;
      endfor;
    endfor;
    if st.req_valid & st.req.track = t then
      st.req.slot := (st.req.slot + SLOTS - d) % SLOTS;
      st.req.block := rotate(st.req.block, p);
    endif;
    for i : entry_t do
      if i < st.fabric_count & st.fabric[i].track = t then
        st.fabric[i].slot := (st.fabric[i].slot + SLOTS - d) % SLOTS;
        st.fabric[i].block := rotate(st.fabric[i].block, p);
      endif;
    endfor;
    for i : queue_index_t do
      if i < st.queue_count & st.queue[i].track = t then
        st.queue[i].slot := (st.queue[i].slot + SLOTS - d) % SLOTS;
        st.queue[i].block := rotate(st.queue[i].block, p);
      endif;
    endfor;
    if st.write_on & st.write.track = t then
      st.write.slot := (st.write.slot + SLOTS - d) % SLOTS;
      st.write.block := rotate(st.write.block, p);
    endif;
    if st.done & st.done_track = t then
      st.done_slot := (st.done_slot + SLOTS - d) % SLOTS;
    endif;
  endif;
end;

startstate "power up"
begin
  undefine st;
  st.cycle := IDLE;
  st.visited := false;
  for t : track_t do
    st.track[t].position := 0;
    st.track[t].moving := false;
    st.track[t].commit := false;
    st.track[t].captured := false;
    st.track[t].query := false;
    st.track[t].window := 0;
    for s : slot_t do
      st.track[t].slot[s].valid := false;
      st.track[t].slot[s].outstanding := false;
      st.track[t].slot[s].stale := false;
    endfor;
    st.track[t].pending := false;
  endfor;
  st.req_valid := false;
  st.turn := 0;
  st.rx_open := false;
  st.fabric_count := 0;
  st.sending := false;
  st.offered := false;
  st.others := false;
  st.descriptors := 0;
  st.busy := false;
  st.queue_count := 0;
  st.write_on := false;
  st.done := false;
end;

-- Host register writes land between clock edges, any number per cycle
ruleset t : track_t; x : block_t do
  rule "host stages a position"
  begin
    st.track[t].staged := x;
    if !st.track[t].moving then
      st.track[t].locate := x;
    endif;
  end;
endruleset;

ruleset t : track_t do
  rule "host commits"
    !st.track[t].commit
  ==>
  begin
    st.track[t].commit := true;
  end;
endruleset;

-- Sequencer visit and write-back in the track's query cycle. The block
-- step, the motion after the frame and the span are chosen here.
ruleset t : track_t; step : 0..2; move : boolean; sp : span_t do
  rule "sweep visit"
    st.cycle = query_cycle(t) & !st.visited
    & (st.track[t].moving | st.track[t].captured)
    & (step != 1 -> st.track[t].moving)
  ==>
  var p : block_t; stopping : boolean; located : boolean;
  begin
    stopping := st.track[t].moving & !move;
    located := st.track[t].captured & !isundefined(st.track[t].located);
    if located then
      p := st.track[t].located;
    else
      p := (st.track[t].position + step + BLOCKS - 1) % BLOCKS;
    endif;

    st.track[t].query := true;
    st.track[t].active := st.track[t].moving | move | located;
    st.track[t].target := p;
    if st.track[t].active then
      st.track[t].span := sp;
    endif;
    st.track[t].position := p;
    st.track[t].moving := move;
    st.track[t].captured := false;
    undefine st.track[t].located;

    -- A track that stops with a staged position hands it to the fetch
    if stopping & !isundefined(st.track[t].staged) then
      st.track[t].locate := st.track[t].staged;
    endif;

    st.visited := true;
    normalize(t);
  end;
endruleset;

-- One core clock cycle. Inputs: fabric beat, request ready, lane sample
-- read, lane result, strobe, and whether the other tracks of the lane
-- send a descriptor. Between fills, fill names the fabric entry to start
-- (DEPTH for none). During a fill, 0 offers the next beat and 1 waits.
ruleset fill : 0..DEPTH; ready : boolean; read : boolean;
        result : boolean; strobe : boolean; other : boolean do
rule "cycle"
  ((!st.sending & (fill = DEPTH | fill < st.fabric_count))
   | (st.sending & !st.offered & fill <= 1)
   | (st.sending & st.offered & fill = 0))
  & (ready -> (st.req_valid & st.fabric_count < DEPTH))
  & (read -> (st.queue_count > 0
            & (st.others | exists t : track_t do st.track[t].pending & !st.track[t].muted endexists)))
  & (result -> (st.others | st.descriptors > 0))
  & (strobe -> (st.cycle = IDLE & !st.others & st.descriptors = 0 & !st.busy))
  & (other -> st.cycle = OTHER_ANSWER)
  & !(exists t : track_t do
        st.cycle = query_cycle(t) & !st.visited
        & (st.track[t].moving | st.track[t].captured)
      endexists)
==>
var
  now      : state_t;
  lo       : array [track_t] of block_t;
  shifted  : array [track_t] of boolean;
  issue    : boolean;
  it       : track_t;
  is       : slot_t;
  b        : block_t;
  s        : slot_t;
  w        : fill_word;
  u        : fill_word;
  r        : request_t;
  e        : entry_t;
  accepted : boolean;
  keep     : boolean;
  last     : boolean;
  found    : boolean;
  first    : track_t;
  sent     : 0..TRACKS;
begin
  now := st;

  -- Check answer: mute, descriptor, window update
  sent := 0;
  for t : track_t do
    lo[t] := now.track[t].window;
    shifted[t] := false;
    if now.track[t].query & now.cycle = query_cycle(t) + 2 then
      if now.track[t].active then
        b := (now.track[t].target + now.track[t].span) % BLOCKS;
        s := b % SLOTS;
        if now.track[t].held then
          assert now.track[t].slot[s].valid
            & forall k : word_t do
                !isundefined(now.track[t].slot[s].data[k])
                & now.track[t].slot[s].data[k] = b
              endforall
            "data: span reported held on a slot without the span block";
        endif;
        st.track[t].pending := true;
        st.track[t].muted := !now.track[t].held;
        if now.track[t].held then
          st.track[t].reads := b;
        endif;
        sent := sent + 1;
      endif;
      lo[t] := now.track[t].target;
      shifted[t] := lo[t] != now.track[t].window;
      st.track[t].query := false;
      undefine st.track[t].active;
      undefine st.track[t].target;
      undefine st.track[t].span;
      undefine st.track[t].held;
    endif;
  endfor;

  -- Span check: the span block must be in the window and valid in its slot
  for t : track_t do
    if now.track[t].query & now.cycle = query_cycle(t) + 1 & now.track[t].active then
      b := (now.track[t].target + now.track[t].span) % BLOCKS;
      s := b % SLOTS;
      st.track[t].held := now.track[t].slot[s].valid
                          & slot_block(now.track[t].window, s) = b;
    endif;
  endfor;

  -- Locate of a stopped track, outside the sweep and with the lane idle
  for t : track_t do
    if !isundefined(now.track[t].locate) & !sweep_running(now.cycle) & !now.busy then
      if !now.track[t].moving then
        lo[t] := now.track[t].locate;
        shifted[t] := lo[t] != now.track[t].window;
      endif;
      undefine st.track[t].locate;
    endif;
  endfor;

  -- Fill done from the lane
  if now.done then
    assert now.track[now.done_track].slot[now.done_slot].outstanding
      "ownership: fill done for a slot with no outstanding request";
    if now.track[now.done_track].slot[now.done_slot].stale then
      undefine st.track[now.done_track].slot[now.done_slot].data;
    else
      st.track[now.done_track].slot[now.done_slot].valid := true;
    endif;
    st.track[now.done_track].slot[now.done_slot].outstanding := false;
    st.track[now.done_track].slot[now.done_slot].stale := false;
    undefine st.track[now.done_track].slot[now.done_slot].block;
  endif;

  -- Fabric beat and fill receive. The keep decision is taken at the
  -- first beat. A kept fill stays outstanding until the lane's fill done.
  accepted := false;
  if (!now.sending & fill < now.fabric_count) | (now.sending & fill = 0) then
    if now.sending then
      r := now.fabric[now.current];
      last := (now.beat = WORDS - 1);
    else
      r := now.fabric[fill];
      last := (WORDS = 1);
    endif;
    if now.rx_open then
      keep := now.rx_keep;
    else
      assert now.track[r.track].slot[r.slot].outstanding
        "ownership: fill for a slot with no outstanding request";
      keep := !now.track[r.track].slot[r.slot].stale;
    endif;
    accepted := !keep | now.queue_count < QUEUE;

    if accepted then
      if keep then
        w.track := r.track;
        w.slot := r.slot;
        w.block := r.block;
        if now.sending then
          w.word := now.beat;
        else
          w.word := 0;
        endif;
      endif;
      if last then
        if !keep then
          st.track[r.track].slot[r.slot].outstanding := false;
          st.track[r.track].slot[r.slot].stale := false;
          undefine st.track[r.track].slot[r.slot].block;
          undefine st.track[r.track].slot[r.slot].data;
        endif;
        st.rx_open := false;
        undefine st.rx_keep;
        st.sending := false;
        st.offered := false;
        undefine st.current;
        undefine st.beat;
        if now.sending then
          e := now.current;
        else
          e := fill;
        endif;
        for i : entry_t do
          if i >= e & i < now.fabric_count - 1 then
            st.fabric[i] := now.fabric[i + 1];
          endif;
        endfor;
        undefine st.fabric[now.fabric_count - 1];
        st.fabric_count := now.fabric_count - 1;
      else
        st.rx_open := true;
        st.rx_keep := keep;
        st.sending := true;
        st.offered := false;
        if now.sending then
          st.beat := now.beat + 1;
        else
          st.current := fill;
          st.beat := 1;
        endif;
      endif;
    else
      st.sending := true;
      st.offered := true;
      if !now.sending then
        st.current := fill;
        st.beat := 0;
      endif;
    endif;
  endif;

  -- Request handshake
  if ready then
    for i : entry_t do
      if i < now.fabric_count then
        assert !(now.fabric[i].track = now.req.track & now.fabric[i].slot = now.req.slot)
          "order: second request for a slot whose fill is outstanding";
      endif;
    endfor;
    st.fabric[st.fabric_count] := now.req;
    st.fabric_count := st.fabric_count + 1;
    st.req_valid := false;
    undefine st.req;
  endif;

  -- Window moves, after fill done and fill drop
  for t : track_t do
    if shifted[t] then
      move_window(st.track[t], now.track[t].window, lo[t]);
    endif;
  endfor;

  -- Request issue: round robin between tracks, window order within a
  -- track. A track whose window moves in this cycle is skipped.
  issue := false;
  if !now.req_valid then
    for n : track_t do
      it := (now.turn + n) % TRACKS;
      if !issue & !shifted[it] then
        for k : slot_t do
          is := (now.track[it].window + k) % SLOTS;
          if !issue & !now.track[it].slot[is].valid & !now.track[it].slot[is].outstanding then
            issue := true;
            st.req_valid := true;
            st.req.track := it;
            st.req.slot := is;
            st.req.block := slot_block(now.track[it].window, is);
            st.track[it].slot[is].outstanding := true;
            st.track[it].slot[is].block := slot_block(now.track[it].window, is);
            undefine st.track[it].slot[is].data;
            st.turn := (it + 1) % TRACKS;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- Sample cache write, in the cycle after the queue pop
  st.done := false;
  undefine st.done_track;
  undefine st.done_slot;
  if now.write_on then
    u := now.write;
    assert now.track[u.track].slot[u.slot].outstanding
           & now.track[u.track].slot[u.slot].block = u.block
      "ownership: sample cache written by a fill of another request";
    assert !now.track[u.track].slot[u.slot].valid
      "ownership: sample cache written into a valid slot";
    assert !(now.track[u.track].pending & !now.track[u.track].muted
             & now.track[u.track].reads % SLOTS = u.slot)
      "data: sample cache written while the lane reads the slot";
    if !now.track[u.track].slot[u.slot].stale then
      st.track[u.track].slot[u.slot].data[u.word] := u.block;
    endif;
    if u.word = WORDS - 1 then
      st.done := true;
      st.done_track := u.track;
      st.done_slot := u.slot;
    endif;
  endif;

  -- Lane fill queue: pop in cycles without a sample read, push accepted words
  if now.queue_count > 0 & !read then
    st.write := now.queue[0];
    st.write_on := true;
    for i : queue_index_t do
      if i < now.queue_count - 1 then
        st.queue[i] := now.queue[i + 1];
      endif;
    endfor;
    undefine st.queue[now.queue_count - 1];
    st.queue_count := now.queue_count - 1;
  else
    undefine st.write;
    st.write_on := false;
  endif;
  if accepted & keep then
    st.queue[st.queue_count] := w;
    st.queue_count := st.queue_count + 1;
  endif;

  -- Lane results, oldest descriptor first
  if other then
    st.others := true;
  endif;
  if result & now.others then
    st.others := false;
  elsif result then
    found := false;
    for t : track_t do
      if !found & now.track[t].pending then
        found := true;
        first := t;
      endif;
    endfor;
    st.track[first].pending := false;
    undefine st.track[first].muted;
    undefine st.track[first].reads;
  endif;
  if result & !now.others then
    st.descriptors := now.descriptors + sent - 1;
  else
    st.descriptors := now.descriptors + sent;
  endif;
  st.busy := st.others | st.descriptors != 0;

  -- Commit capture at cycle 0
  if now.cycle = 0 then
    for t : track_t do
      if now.track[t].commit then
        st.track[t].captured := true;
        if isundefined(now.track[t].staged) then
          undefine st.track[t].located;
        else
          st.track[t].located := now.track[t].staged;
        endif;
        undefine st.track[t].staged;
        st.track[t].commit := false;
      endif;
    endfor;
  endif;

  -- Frame cycle
  st.visited := false;
  if strobe then
    st.cycle := 0;
  elsif now.cycle < IDLE then
    st.cycle := now.cycle + 1;
  endif;
end;
endruleset;

-- Properties
invariant "data: a valid slot holds its window block"
  forall t : track_t do forall s : slot_t do
    st.track[t].slot[s].valid ->
      (!st.track[t].slot[s].outstanding
       & forall k : word_t do
           !isundefined(st.track[t].slot[s].data[k])
           & st.track[t].slot[s].data[k] = slot_block(st.track[t].window, s)
         endforall)
  endforall endforall;

invariant "data: a slot the lane reads stays valid with its block"
  forall t : track_t do
    (st.track[t].pending & !st.track[t].muted) ->
      (st.track[t].slot[st.track[t].reads % SLOTS].valid
       & forall k : word_t do
           st.track[t].slot[st.track[t].reads % SLOTS].data[k] = st.track[t].reads
         endforall)
  endforall;

invariant "ownership: a stale slot is outstanding"
  forall t : track_t do forall s : slot_t do
    st.track[t].slot[s].stale -> st.track[t].slot[s].outstanding
  endforall endforall;

invariant "cue: between frames a window sits where its track will play"
  (st.cycle = IDLE & forall t : track_t do isundefined(st.track[t].locate) endforall)
  -> forall t : track_t do
       ((!st.track[t].moving & !isundefined(st.track[t].staged))
         -> st.track[t].window = st.track[t].staged)
       &
       ((st.track[t].moving | isundefined(st.track[t].staged))
         -> st.track[t].window = st.track[t].position)
     endforall;

liveness "every window fills"
  forall t : track_t do forall s : slot_t do
    st.track[t].slot[s].valid
  endforall endforall;
