-- ---------------------------------------------------------------------------
-- sae_pipeline.m
-- Cycle model of the slice pipeline and its tables
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  INDICES     : 3;
  WAYS        : 2;
  BEATS       : 4;
  QUEUE_DEPTH : 8;
  EVICT_DEPTH : 6;
  WRITE_LOW   : 5;
  WRITE_HIGH  : 6;
  PIPE_AGES   : WRITE_HIGH;

type
  index_t      : 0..INDICES-1;
  send_t       : 0..INDICES;
  way_t        : 0..WAYS-1;
  beat_t       : 0..BEATS-1;
  queue_fill_t : 0..QUEUE_DEPTH;
  evict_fill_t : 0..EVICT_DEPTH;
  age_t        : 0..PIPE_AGES-1;

  row_beat : record
    index : index_t;
    beat  : beat_t;
  end;

  tag_entry : record
    valid : boolean;
    tag   : index_t;
    age   : way_t;
  end;

  -- One SRAM read and its writes. Drain reads write nothing back.
  pipe_entry : record
    busy   : boolean;
    slot   : way_t;
    beat   : beat_t;
    victim : boolean;
    write  : boolean;
  end;

  drain_step : enum { SLICE_RUN, SLICE_WAIT, SLICE_READ, SLICE_FLUSH };

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- top router and credits
  router_beat    : beat_t;
  router_index   : index_t;
  router_reg     : row_beat;
  router_full    : boolean;
  credit         : queue_fill_t;
  credit_capture : boolean;

  -- top arbiter and drain control
  available      : evict_fill_t;
  grant_reg      : boolean;
  drain_pending  : boolean;
  drain_req_reg  : boolean;
  drain_wait     : boolean;

  -- slice input and queue
  input_reg      : row_beat;
  input_full     : boolean;
  queue          : array [0..QUEUE_DEPTH-1] of row_beat;
  queue_fill     : queue_fill_t;
  in_credit      : boolean;

  -- slice lookup and issue
  tags           : array [way_t] of tag_entry;
  row_active     : boolean;
  row_index      : index_t;
  row_way        : way_t;
  row_victim     : boolean;
  row_next_beat  : beat_t;
  issue_wait     : boolean;
  pipe           : array [age_t] of pipe_entry;

  -- slice eviction buffer and grants
  evict_reserved : evict_fill_t;
  evict_fill     : evict_fill_t;
  evict_new      : 0..2;
  grant_capture  : boolean;

  -- slice drain
  slice_drain    : drain_step;
  drain_slot     : way_t;
  drain_beat     : beat_t;
  drain_done_reg : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function lookup_way(i : index_t) : way_t;
var w : way_t;
begin
  for v : way_t do
    if tags[v].valid & tags[v].tag = i then return v; endif;
  endfor;
  w := 0;
  for v : way_t do
    if tags[v].age = WAYS-1 then w := v; endif;
  endfor;
  for v : way_t do
    if !tags[WAYS-1-v].valid then w := WAYS-1-v; endif;
  endfor;
  return w;
end;

-- Victim beats launched but not yet in the buffer. The low beat of a read
-- lands at the edge that ends age 1, the high beat at the edge after.
function beats_in_flight() : 0..5;
var n : 0..5;
begin
  n := 0;
  if pipe[0].busy & pipe[0].victim then n := n + 2; endif;
  if pipe[1].busy & pipe[1].victim then n := n + 2; endif;
  if pipe[2].busy & pipe[2].victim then n := n + 1; endif;
  return n;
end;

-- A grant in the capture register frees its place in the same cycle
function victim_launch_ok() : boolean;
begin
  return evict_reserved - (grant_capture ? 1 : 0) + 2 <= EVICT_DEPTH;
end;

function pipe_empty() : boolean;
begin
  return forall a : age_t do !pipe[a].busy endforall;
end;

function slot_in_flight(w : way_t) : boolean;
begin
  return exists a : age_t do pipe[a].busy & pipe[a].write & pipe[a].slot = w endexists;
end;

procedure make_mru(w : way_t);
begin
  for v : way_t do
    if tags[v].age < tags[w].age then tags[v].age := tags[v].age + 1; endif;
  endfor;
  tags[w].age := 0;
end;

-- A read at this edge meets writes that land at this edge (ages 4 and 5
-- before the shift) or later (ages 0 to 3).
procedure check_read(w : way_t; b : beat_t);
begin
  for a : age_t do
    if pipe[a].busy & pipe[a].write & pipe[a].slot = w & pipe[a].beat = b then
      if a + 1 >= WRITE_LOW then
        error "read and write of one word at one edge";
      else
        error "read before the pending write of the word lands";
      endif;
    endif;
  endfor;
end;

procedure clear_entry(var e : pipe_entry);
begin
  e.busy := false;
  undefine e.slot;
  undefine e.beat;
  undefine e.victim;
  undefine e.write;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  router_beat := 0;
  undefine router_index;
  undefine router_reg;
  router_full := false;
  credit := QUEUE_DEPTH;
  credit_capture := false;

  available := 0;
  grant_reg := false;
  drain_pending := false;
  drain_req_reg := false;
  drain_wait := false;

  undefine input_reg;
  input_full := false;
  undefine queue;
  queue_fill := 0;
  in_credit := false;

  for w : way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
    tags[w].age := w;
  endfor;
  row_active := false;
  undefine row_index;
  undefine row_way;
  undefine row_victim;
  undefine row_next_beat;
  issue_wait := false;
  for a : age_t do
    clear_entry(pipe[a]);
  endfor;

  evict_reserved := 0;
  evict_fill := 0;
  evict_new := 0;
  grant_capture := false;

  slice_drain := SLICE_RUN;
  undefine drain_slot;
  undefine drain_beat;
  drain_done_reg := false;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- The inputs of one cycle are the router's beat (INDICES means none), a
-- grant from the arbiter and a CTRL.DRAIN_START write. Beats of one row are
-- sent back to back while credits last, which keeps the run under five
-- minutes. A gap inside a row only delays the beats behind it.
ruleset send : send_t; grant : boolean; start : boolean do
  rule "clock"
    (send = INDICES & (router_beat = 0 | credit = 0)
      | (credit > 0 & !((drain_pending | drain_wait) & router_beat = 0)
         & (router_beat = 0 | send = router_index)))
    & (!grant | available > 0)
    & (!start | (!drain_pending & !drain_wait))
  ==>
  var
    issue       : boolean;
    head        : row_beat;
    w           : way_t;
    read_entry  : pipe_entry;
    old_new     : 0..2;
    old_credit  : boolean;
    old_grant   : boolean;
    old_input   : row_beat;
    old_infull  : boolean;
    old_drreq   : boolean;
    old_done    : boolean;
    done_now    : boolean;
  begin
    old_new := evict_new;
    old_credit := in_credit;
    old_grant := grant_reg;
    old_infull := input_full;
    if old_infull then old_input := input_reg; else undefine old_input; endif;
    old_drreq := drain_req_reg;
    old_done := drain_done_reg;
    clear_entry(read_entry);

    -- issue decision for this edge
    issue := false;
    if !issue_wait then
      if slice_drain = SLICE_READ then
        if victim_launch_ok() then
          issue := true;
          read_entry.busy := true;
          read_entry.slot := drain_slot;
          read_entry.beat := drain_beat;
          read_entry.victim := true;
          read_entry.write := false;
        endif;
      elsif queue_fill > 0 then
        head := queue[0];
        if row_active then
          if head.index != row_index | head.beat != row_next_beat then
            error "queue head is not the next beat of the row";
          endif;
          if !row_victim | victim_launch_ok() then
            issue := true;
          endif;
        else
          if head.beat != 0 then error "row does not start on beat 0"; endif;
          w := lookup_way(head.index);
          if !(tags[w].valid & tags[w].tag = head.index) & tags[w].valid
             & !victim_launch_ok() then
            issue := false;
          else
            -- lookup and LRU update
            if !(tags[w].valid & tags[w].tag = head.index) & slot_in_flight(w) then
              error "LRU victim is the way of a row in flight";
            endif;
            row_victim := tags[w].valid & tags[w].tag != head.index;
            tags[w].valid := true;
            tags[w].tag := head.index;
            make_mru(w);
            row_active := true;
            row_index := head.index;
            row_way := w;
            row_next_beat := 0;
            issue := true;
          endif;
        endif;
        if issue then
          read_entry.busy := true;
          read_entry.slot := row_way;
          read_entry.beat := head.beat;
          read_entry.victim := row_victim;
          read_entry.write := true;
        endif;
      endif;
    endif;

    if issue then
      check_read(read_entry.slot, read_entry.beat);
    endif;

    -- both beats of a victim read published at its launch
    evict_new := 0;
    if issue then
      if read_entry.victim then
        evict_new := 2;
      endif;
    endif;
    evict_reserved := evict_reserved + evict_new - (grant_capture ? 1 : 0);

    -- granted beat out, taken from the entries as they were before this edge
    if grant_capture then
      if evict_fill = 0 then error "grant with an empty eviction buffer"; endif;
      evict_fill := evict_fill - 1;
    endif;
    grant_capture := old_grant;

    -- victim data into the eviction buffer
    if pipe[1].busy & pipe[1].victim then
      if evict_fill = EVICT_DEPTH then error "eviction buffer overflow"; endif;
      evict_fill := evict_fill + 1;
    endif;
    if pipe[2].busy & pipe[2].victim then
      if evict_fill = EVICT_DEPTH then error "eviction buffer overflow"; endif;
      evict_fill := evict_fill + 1;
    endif;

    -- pipeline shift
    for a : 1..PIPE_AGES-1 do
      pipe[PIPE_AGES-a] := pipe[PIPE_AGES-a-1];
    endfor;
    pipe[0] := read_entry;

    -- queue pop and row or drain progress
    in_credit := false;
    if issue then
      if slice_drain = SLICE_READ then
        if drain_beat = BEATS-1 then
          tags[drain_slot].valid := false;
          undefine tags[drain_slot].tag;
          undefine drain_beat;
          undefine drain_slot;
          slice_drain := SLICE_WAIT;
        else
          drain_beat := drain_beat + 1;
        endif;
      else
        for q : 0..QUEUE_DEPTH-2 do
          if q + 1 < queue_fill then
            queue[q] := queue[q+1];
          else
            undefine queue[q];
          endif;
        endfor;
        undefine queue[QUEUE_DEPTH-1];
        queue_fill := queue_fill - 1;
        in_credit := true;
        if row_next_beat = BEATS-1 then
          row_active := false;
          undefine row_index;
          undefine row_way;
          undefine row_victim;
          undefine row_next_beat;
        else
          row_next_beat := row_next_beat + 1;
        endif;
      endif;
    endif;
    issue_wait := issue;

    -- queue push from the input register
    if old_infull then
      if queue_fill = QUEUE_DEPTH then error "beat arrived at a full queue"; endif;
      queue[queue_fill] := old_input;
      queue_fill := queue_fill + 1;
    endif;
    input_full := router_full;
    if router_full then input_reg := router_reg; else undefine input_reg; endif;

    -- slice drain sequence
    done_now := false;
    if old_drreq then
      if slice_drain != SLICE_RUN then error "drain_req while draining"; endif;
      slice_drain := SLICE_WAIT;
    elsif slice_drain = SLICE_WAIT & !issue & queue_fill = 0 & !old_infull
          & !row_active & pipe_empty() then
      if exists v : way_t do tags[v].valid endexists then
        slice_drain := SLICE_READ;
        for v : way_t do
          if tags[WAYS-1-v].valid then drain_slot := WAYS-1-v; endif;
        endfor;
        drain_beat := 0;
      else
        slice_drain := SLICE_FLUSH;
      endif;
    elsif slice_drain = SLICE_FLUSH & evict_reserved = 0 then
      slice_drain := SLICE_RUN;
      done_now := true;
    endif;
    drain_done_reg := done_now;

    -- top credits
    if credit_capture then
      credit := credit + 1;
    endif;
    credit_capture := old_credit;
    if send != INDICES then
      if credit = 0 then error "credit below zero"; endif;
      credit := credit - 1;
    endif;

    -- top router
    if send != INDICES then
      router_reg.index := send;
      router_reg.beat := router_beat;
      router_full := true;
      if router_beat = BEATS-1 then
        router_beat := 0;
        undefine router_index;
      else
        router_beat := router_beat + 1;
        router_index := send;
      endif;
    else
      router_full := false;
      undefine router_reg;
    endif;

    -- top arbiter
    available := available + old_new - (grant ? 1 : 0);
    grant_reg := grant;

    -- top drain control
    drain_req_reg := false;
    if old_done then
      if !drain_wait then error "drain_done without a drain"; endif;
      drain_wait := false;
    endif;
    if start then
      drain_pending := true;
    elsif drain_pending & router_beat = 0 & !router_full & send = INDICES then
      drain_pending := false;
      drain_req_reg := true;
      drain_wait := true;
    endif;
  end;
endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credits balance the queue"
  credit + (router_full ? 1 : 0) + (input_full ? 1 : 0) + queue_fill
    + (in_credit ? 1 : 0) + (credit_capture ? 1 : 0) = QUEUE_DEPTH;

invariant "reservations cover the buffer and the beats in flight"
  evict_reserved = evict_fill + beats_in_flight();

invariant "arbiter never grants past the published beats"
  available + (grant_reg ? 1 : 0) + (grant_capture ? 1 : 0) + evict_new = evict_reserved;

invariant "one staged copy per index"
  forall v : way_t do
    forall u : way_t do
      (v != u & tags[v].valid & tags[u].valid) -> tags[v].tag != tags[u].tag
    endforall
  endforall;

liveness "drain completes"
  !drain_pending & !drain_wait;
