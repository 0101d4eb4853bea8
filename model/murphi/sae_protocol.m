-- ---------------------------------------------------------------------------
-- sae_protocol.m
-- Message-level model of staging, eviction and drain
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  INDICES     : 3;
  WAYS        : 2;
  BEATS       : 2;
  QUEUE_DEPTH : 4;
  EVICT_DEPTH : 2;
  EVICT_MOD   : 4;
  WB_ROWS     : 2;
  ROW_BUDGET  : 4;

type
  index_t      : 0..INDICES-1;
  way_t        : 0..WAYS-1;
  beat_t       : 0..BEATS-1;
  row_t        : 0..WB_ROWS-1;
  count_t      : 0..ROW_BUDGET;
  queue_fill_t : 0..QUEUE_DEPTH;
  evict_fill_t : 0..EVICT_DEPTH;
  evict_mod_t  : 0..EVICT_MOD-1;
  wb_fill_t    : 0..WB_ROWS;

  row_beat : record
    index : index_t;
    beat  : beat_t;
  end;

  -- Partial sums are counts of accepted beats, so a sum shows how many
  -- gradients it holds.
  evict_beat : record
    index : index_t;
    beat  : beat_t;
    count : count_t;
    seq   : count_t;
  end;

  staged_word : record
    owner : index_t;
    count : count_t;
  end;

  tag_entry : record
    valid : boolean;
    tag   : index_t;
    age   : way_t;
  end;

  grant_entry : record
    row  : row_t;
    beat : beat_t;
  end;

  wb_row : record
    state : enum { WB_FREE, WB_OPEN, WB_DONE };
    index : index_t;
    seq   : count_t;
    count : array [beat_t] of count_t;
  end;

  drain_phase : enum { DRAIN_IDLE, DRAIN_PENDING, DRAIN_RUNNING };

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- ingress and router
  ingress_beat   : beat_t;
  ingress_index  : index_t;
  router_reg     : row_beat;
  router_full    : boolean;
  credit         : queue_fill_t;
  link_reg       : row_beat;
  link_full      : boolean;
  credit_pulses  : queue_fill_t;

  -- slice queue and lookup
  queue          : array [0..QUEUE_DEPTH-1] of row_beat;
  queue_fill     : queue_fill_t;
  tags           : array [way_t] of tag_entry;
  staged         : array [way_t] of array [beat_t] of staged_word;
  row_active     : boolean;
  row_index      : index_t;
  row_way        : way_t;
  row_next_beat  : beat_t;
  row_victim     : index_t;
  row_evicting   : boolean;
  row_seq        : count_t;

  -- slice eviction buffer
  evict_buffer   : array [0..EVICT_DEPTH-1] of evict_beat;
  evict_fill     : evict_fill_t;
  evict_written  : evict_mod_t;
  grant_pulses   : evict_fill_t;
  slice_draining : boolean;
  drain_slot     : way_t;
  drain_beat     : beat_t;
  drain_seq      : count_t;
  drain_evicting : boolean;

  -- eviction link and arbiter
  evict_link     : array [0..EVICT_DEPTH-1] of evict_beat;
  evict_link_fill: evict_fill_t;
  evict_seen     : evict_mod_t;
  grants_issued  : evict_mod_t;
  grant_beat     : beat_t;
  grant_row      : row_t;
  grant_fifo     : array [0..EVICT_DEPTH-1] of grant_entry;
  grant_fill     : evict_fill_t;

  -- writeback buffer and drain stream
  wb             : array [row_t] of wb_row;
  done_fifo      : array [0..WB_ROWS-1] of row_t;
  done_fill      : wb_fill_t;
  read_beat      : beat_t;
  out_reg        : evict_beat;
  out_full       : boolean;

  -- batch-end drain
  drain          : drain_phase;
  drain_req      : boolean;
  drain_wait     : boolean;
  drain_done     : boolean;

  -- scoreboard
  accepted       : array [index_t] of array [beat_t] of count_t;
  drained        : array [index_t] of array [beat_t] of count_t;
  evictions      : array [index_t] of count_t;
  rows_out       : array [index_t] of count_t;
  rows_in        : count_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function in_ready() : boolean;
begin
  return !(drain != DRAIN_IDLE & ingress_beat = 0);
end;

function available() : evict_mod_t;
begin
  return (evict_seen + EVICT_MOD - grants_issued) % EVICT_MOD;
end;

function free_rows() : wb_fill_t;
var n : wb_fill_t;
begin
  n := 0;
  for r : row_t do
    if wb[r].state = WB_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function ingress_held(i : index_t; b : beat_t) : count_t;
var n : count_t;
begin
  n := 0;
  if router_full & router_reg.index = i & router_reg.beat = b then n := n + 1; endif;
  if link_full & link_reg.index = i & link_reg.beat = b then n := n + 1; endif;
  for q : 0..QUEUE_DEPTH-1 do
    if q < queue_fill & queue[q].index = i & queue[q].beat = b then n := n + 1; endif;
  endfor;
  return n;
end;

function evict_held(i : index_t; b : beat_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : 0..EVICT_DEPTH-1 do
    if e < evict_fill & evict_buffer[e].index = i & evict_buffer[e].beat = b then
      n := n + evict_buffer[e].count;
    endif;
    if e < evict_link_fill & evict_link[e].index = i & evict_link[e].beat = b then
      n := n + evict_link[e].count;
    endif;
  endfor;
  return n;
end;

function staged_held(i : index_t; b : beat_t) : count_t;
var n : count_t;
begin
  n := 0;
  for w : way_t do
    if !isundefined(staged[w][b].owner) & staged[w][b].owner = i then
      n := n + staged[w][b].count;
    endif;
  endfor;
  return n;
end;

function wb_held(i : index_t; b : beat_t) : count_t;
var n : count_t;
begin
  n := 0;
  for r : row_t do
    if wb[r].state != WB_FREE & !isundefined(wb[r].count[b]) & wb[r].index = i then
      n := n + wb[r].count[b];
    endif;
  endfor;
  if out_full & out_reg.index = i & out_reg.beat = b then n := n + out_reg.count; endif;
  return n;
end;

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

function issue_needs_evict() : boolean;
var w : way_t;
begin
  if row_active then return row_evicting; endif;
  w := lookup_way(queue[0].index);
  return tags[w].valid & tags[w].tag != queue[0].index;
end;

function slice_idle() : boolean;
begin
  return queue_fill = 0 & !row_active;
end;

function engine_empty() : boolean;
begin
  return free_rows() = WB_ROWS & !out_full;
end;

procedure make_mru(w : way_t);
begin
  for v : way_t do
    if tags[v].age < tags[w].age then tags[v].age := tags[v].age + 1; endif;
  endfor;
  tags[w].age := 0;
end;

procedure evict_push(i : index_t; b : beat_t; n : count_t; s : count_t);
begin
  if evict_fill = EVICT_DEPTH then error "eviction buffer overflow"; endif;
  evict_buffer[evict_fill].index := i;
  evict_buffer[evict_fill].beat := b;
  evict_buffer[evict_fill].count := n;
  evict_buffer[evict_fill].seq := s;
  evict_fill := evict_fill + 1;
  evict_written := (evict_written + 1) % EVICT_MOD;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  undefine router_reg;
  undefine link_reg;
  undefine queue;
  undefine staged;
  undefine row_index;
  undefine row_way;
  undefine row_victim;
  undefine row_seq;
  undefine evict_buffer;
  undefine evict_link;
  undefine grant_fifo;
  undefine grant_row;
  undefine drain_slot;
  undefine drain_beat;
  undefine drain_seq;
  undefine done_fifo;
  undefine out_reg;
  undefine ingress_index;

  ingress_beat := 0;
  router_full := false;
  credit := QUEUE_DEPTH;
  link_full := false;
  credit_pulses := 0;
  queue_fill := 0;
  for w : way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
    tags[w].age := w;
  endfor;
  row_active := false;
  row_next_beat := 0;
  row_evicting := false;
  evict_fill := 0;
  evict_written := 0;
  grant_pulses := 0;
  slice_draining := false;
  drain_evicting := false;
  evict_link_fill := 0;
  evict_seen := 0;
  grants_issued := 0;
  grant_beat := 0;
  grant_fill := 0;
  for r : row_t do
    wb[r].state := WB_FREE;
    undefine wb[r].index;
    undefine wb[r].seq;
    undefine wb[r].count;
  endfor;
  done_fill := 0;
  read_beat := 0;
  out_full := false;
  drain := DRAIN_IDLE;
  drain_req := false;
  drain_wait := false;
  drain_done := false;
  for i : index_t do
    for b : beat_t do
      accepted[i][b] := 0;
      drained[i][b] := 0;
    endfor;
    evictions[i] := 0;
    rows_out[i] := 0;
  endfor;
  rows_in := 0;
end;

-- ===========================================================================
-- Ingress and router
-- ===========================================================================

-- The sender picks the index on beat 0 and keeps it for the row.
ruleset i : index_t do
  rule "ingress beat"
    in_ready() & !router_full
    & (ingress_beat != 0 | rows_in < ROW_BUDGET)
    & (ingress_beat = 0 | ingress_index = i)
  ==>
  begin
      router_reg.index := i;
    router_reg.beat := ingress_beat;
    router_full := true;
    accepted[i][ingress_beat] := accepted[i][ingress_beat] + 1;
    if ingress_beat = BEATS-1 then
      ingress_beat := 0;
      undefine ingress_index;
      rows_in := rows_in + 1;
    else
      ingress_beat := ingress_beat + 1;
      ingress_index := i;
    endif;
  end;
endruleset;

rule "router send"
  router_full & !link_full & credit > 0
==>
begin
  link_reg := router_reg;
  link_full := true;
  credit := credit - 1;
  router_full := false;
  undefine router_reg;
end;

rule "slice capture beat"
  link_full
==>
begin
  if queue_fill = QUEUE_DEPTH then error "beat arrived at a full queue"; endif;
  queue[queue_fill] := link_reg;
  queue_fill := queue_fill + 1;
  link_full := false;
  undefine link_reg;
end;

rule "router capture credit"
  credit_pulses > 0
==>
begin
  if credit = QUEUE_DEPTH then error "credit above queue depth"; endif;
  credit := credit + 1;
  credit_pulses := credit_pulses - 1;
end;

-- ===========================================================================
-- Slice lookup and accumulate
-- ===========================================================================

rule "slice issue beat"
  queue_fill > 0
  & !(issue_needs_evict() & evict_fill = EVICT_DEPTH)
==>
var
  i : index_t;
  b : beat_t;
  w : way_t;
begin
  i := queue[0].index;
  b := queue[0].beat;

  -- lookup on beat 0
  if !row_active then
    if b != 0 then error "row starts after beat 0"; endif;
    w := lookup_way(i);
    if !(tags[w].valid & tags[w].tag = i) then
      row_evicting := tags[w].valid;
      if row_evicting then
        row_victim := tags[w].tag;
        row_seq := evictions[row_victim];
        evictions[row_victim] := evictions[row_victim] + 1;
      endif;
      tags[w].valid := true;
      tags[w].tag := i;
    endif;
    make_mru(w);
    row_active := true;
    row_index := i;
    row_way := w;
    row_next_beat := 0;
  endif;

  if b != row_next_beat | i != row_index then error "beat out of row order"; endif;
  w := row_way;

  -- victim beat out, new sum in
  if row_evicting then
    if staged[w][b].owner != row_victim then error "victim word not owned by victim"; endif;
    evict_push(row_victim, b, staged[w][b].count, row_seq);
    staged[w][b].owner := i;
    staged[w][b].count := 1;
  elsif isundefined(staged[w][b].owner) then
    staged[w][b].owner := i;
    staged[w][b].count := 1;
  else
    if staged[w][b].owner != i then error "hit on a word of another index"; endif;
    staged[w][b].count := staged[w][b].count + 1;
  endif;

  -- dequeue and return credit
  for q : 0..QUEUE_DEPTH-2 do
    queue[q] := queue[q+1];
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_fill := queue_fill - 1;
  credit_pulses := credit_pulses + 1;

  if b = BEATS-1 then
    row_active := false;
    row_evicting := false;
    undefine row_index;
    undefine row_way;
    undefine row_victim;
    undefine row_seq;
    row_next_beat := 0;
  else
    row_next_beat := b + 1;
  endif;
end;

-- ===========================================================================
-- Slice drain
-- ===========================================================================

rule "slice capture drain_req"
  drain_req
==>
begin
  if slice_draining then error "drain_req while draining"; endif;
  slice_draining := true;
  drain_req := false;
end;

rule "slice drain beat"
  slice_draining & slice_idle() & evict_fill < EVICT_DEPTH
  & exists w : way_t do tags[w].valid endexists
==>
var w : way_t;
begin
  if !drain_evicting then
    for v : way_t do
      if tags[WAYS-1-v].valid then w := WAYS-1-v; endif;
    endfor;
    drain_slot := w;
    drain_beat := 0;
    drain_seq := evictions[tags[w].tag];
    evictions[tags[w].tag] := evictions[tags[w].tag] + 1;
    drain_evicting := true;
  endif;

  w := drain_slot;
  evict_push(tags[w].tag, drain_beat, staged[w][drain_beat].count, drain_seq);
  undefine staged[w][drain_beat];

  if drain_beat = BEATS-1 then
    tags[w].valid := false;
    undefine tags[w].tag;
    drain_evicting := false;
    undefine drain_slot;
    undefine drain_beat;
    undefine drain_seq;
  else
    drain_beat := drain_beat + 1;
  endif;
end;

rule "slice drain done"
  slice_draining & slice_idle() & evict_fill = 0 & grant_pulses = 0
  & forall w : way_t do !tags[w].valid endforall
==>
begin
  slice_draining := false;
  drain_done := true;
end;

-- ===========================================================================
-- Eviction grants
-- ===========================================================================

rule "top capture ev_count"
  evict_seen != evict_written
==>
begin
  evict_seen := evict_written;
end;

-- Beat 0 of every victim opens a writeback row, and the arbiter knows beat 0
-- only by counting grants, because ev_last arrives three cycles later.
rule "arbiter grant"
  available() > 0 & grant_fill < EVICT_DEPTH
  & (grant_beat != 0 | free_rows() > 0)
==>
var r : row_t;
begin
  if grant_beat = 0 then
    for s : row_t do
      if wb[WB_ROWS-1-s].state = WB_FREE then r := WB_ROWS-1-s; endif;
    endfor;
    wb[r].state := WB_OPEN;
    grant_row := r;
  endif;

  grant_fifo[grant_fill].row := grant_row;
  grant_fifo[grant_fill].beat := grant_beat;
  grant_fill := grant_fill + 1;
  grants_issued := (grants_issued + 1) % EVICT_MOD;
  grant_pulses := grant_pulses + 1;

  if grant_beat = BEATS-1 then
    grant_beat := 0;
    undefine grant_row;
  else
    grant_beat := grant_beat + 1;
  endif;
end;

rule "slice capture grant"
  grant_pulses > 0
==>
begin
  if evict_fill = 0 then error "grant with an empty eviction buffer"; endif;
  evict_link[evict_link_fill] := evict_buffer[0];
  evict_link_fill := evict_link_fill + 1;
  for e : 0..EVICT_DEPTH-2 do
    evict_buffer[e] := evict_buffer[e+1];
  endfor;
  undefine evict_buffer[EVICT_DEPTH-1];
  evict_fill := evict_fill - 1;
  grant_pulses := grant_pulses - 1;
end;

rule "top capture eviction beat"
  evict_link_fill > 0
==>
var
  r : row_t;
  b : beat_t;
begin
  if grant_fill = 0 then error "eviction beat without a grant"; endif;
  r := grant_fifo[0].row;
  b := evict_link[0].beat;
  if b != grant_fifo[0].beat then error "eviction beat out of order"; endif;
  if wb[r].state != WB_OPEN then error "eviction beat into a closed row"; endif;

  if b = 0 then
    wb[r].index := evict_link[0].index;
    wb[r].seq := evict_link[0].seq;
  elsif wb[r].index != evict_link[0].index | wb[r].seq != evict_link[0].seq then
    error "eviction row mixes victims";
  endif;
  wb[r].count[b] := evict_link[0].count;

  if b = BEATS-1 then
    wb[r].state := WB_DONE;
    done_fifo[done_fill] := r;
    done_fill := done_fill + 1;
  endif;

  for e : 0..EVICT_DEPTH-2 do
    evict_link[e] := evict_link[e+1];
    grant_fifo[e] := grant_fifo[e+1];
  endfor;
  undefine evict_link[EVICT_DEPTH-1];
  undefine grant_fifo[EVICT_DEPTH-1];
  evict_link_fill := evict_link_fill - 1;
  grant_fill := grant_fill - 1;
end;

-- ===========================================================================
-- Writeback drain stream and DMA
-- ===========================================================================

rule "writeback read beat"
  done_fill > 0 & !out_full
==>
var r : row_t;
begin
  r := done_fifo[0];
  out_reg.index := wb[r].index;
  out_reg.seq := wb[r].seq;
  out_reg.beat := read_beat;
  out_reg.count := wb[r].count[read_beat];
  out_full := true;
  undefine wb[r].count[read_beat];

  if read_beat = BEATS-1 then
    wb[r].state := WB_FREE;
    undefine wb[r].index;
    undefine wb[r].seq;
    undefine wb[r].count;
    for q : 0..WB_ROWS-2 do
      if q + 1 < done_fill then
        done_fifo[q] := done_fifo[q+1];
      else
        undefine done_fifo[q];
      endif;
    endfor;
    undefine done_fifo[WB_ROWS-1];
    done_fill := done_fill - 1;
    read_beat := 0;
  else
    read_beat := read_beat + 1;
  endif;
end;

-- out_ready is free, so the DMA may hold off for any number of cycles.
rule "dma accept beat"
  out_full
==>
var i : index_t;
begin
  i := out_reg.index;
  if out_reg.seq != rows_out[i] then error "rows of one index out of eviction order"; endif;
  drained[i][out_reg.beat] := drained[i][out_reg.beat] + out_reg.count;
  if out_reg.beat = BEATS-1 then
    rows_out[i] := rows_out[i] + 1;
  endif;
  out_full := false;
  undefine out_reg;
end;

-- ===========================================================================
-- Batch-end drain
-- ===========================================================================

rule "drain start"
  drain = DRAIN_IDLE
==>
begin
  drain := DRAIN_PENDING;
end;

rule "drain_req out"
  drain = DRAIN_PENDING & ingress_beat = 0 & !router_full & !link_full
==>
begin
  drain := DRAIN_RUNNING;
  drain_req := true;
  drain_wait := true;
end;

rule "top capture drain_done"
  drain_done
==>
begin
  if !drain_wait then error "drain_done without a drain"; endif;
  drain_wait := false;
  drain_done := false;
end;

-- A batch closes here, so the scoreboard restarts from zero to keep the
-- state space finite.
rule "drain complete"
  drain = DRAIN_RUNNING & !drain_wait & engine_empty()
==>
begin
  for i : index_t do
    for b : beat_t do
      if accepted[i][b] != drained[i][b] then error "drain ended with gradients missing"; endif;
      accepted[i][b] := 0;
      drained[i][b] := 0;
    endfor;
    evictions[i] := 0;
    rows_out[i] := 0;
  endfor;
  rows_in := 0;
  drain := DRAIN_IDLE;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one staged copy per index"
  forall i : index_t do
    forall v : way_t do
      forall w : way_t do
        (v != w & tags[v].valid & tags[w].valid) -> tags[v].tag != tags[w].tag
      endforall
    endforall
  endforall;

invariant "every accepted gradient held or drained once"
  forall i : index_t do
    forall b : beat_t do
      staged_held(i, b) + ingress_held(i, b) + evict_held(i, b) + wb_held(i, b)
        + drained[i][b] = accepted[i][b]
    endforall
  endforall;

invariant "credits balance the queue"
  credit + queue_fill + credit_pulses + (link_full ? 1 : 0) = QUEUE_DEPTH;

invariant "ev_count view never ahead of the buffer"
  available() + grant_pulses + (evict_written + EVICT_MOD - evict_seen) % EVICT_MOD
    = evict_fill;

invariant "in_ready low through the drain"
  drain = DRAIN_RUNNING -> (!in_ready() & ingress_beat = 0);

liveness "drain completes"
  drain = DRAIN_IDLE;
