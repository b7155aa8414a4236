-- ============================================================================
-- window_messages.m : message model of the reorder window protocol
-- ============================================================================

const
  ASSOCS        : 2;
  SLOTS         : 2;
  BLOCKS        : 4;
  RESERVE       : 2;
  CHUNK_BLOCKS  : 2;
  BACKOFF       : 1;
  TSN_VALUES    : 16;
  HALF_RANGE    : 8;
  SENDER_SPAN   : SLOTS + 2;
  PENDING_DEPTH : 1;
  HOLD_SWEEP    : true;

  -- protective rules, switched off one at a time in the counterexample runs
  DROP_OLD      : true;
  DROP_COPIES   : true;
  CLOSE_SWEEPS  : true;
  CLOSE_QUEUED  : true;
  ERROR_LEARNS  : true;

type
  assoc_t   : scalarset(ASSOCS);
  block_t   : scalarset(BLOCKS);
  tsn_t     : 0..TSN_VALUES-1;
  offset_t  : 0..SENDER_SPAN;
  slot_t    : 0..SLOTS-1;
  size_t    : 1..CHUNK_BLOCKS;
  count_t   : 0..CHUNK_BLOCKS;
  held_t    : 0..BLOCKS;
  pending_t : 0..PENDING_DEPTH;
  holders_t : array [block_t] of 0..8;

  kind_t    : enum { DATA, TRUNCATED, CLOSE };
  status_t  : enum { WRITING, WAITING, HELD, QUEUED, DISCARDED };

  slot_r : record
    valid : boolean;
    first : block_t;
    size  : size_t;
  end;

  -- last and gaps are checker state: the TSN of the last release and the
  -- gaps counted since, so that every release is held to last + 1 + gaps
  entry_r : record
    live   : boolean;
    cum    : tsn_t;
    window : array [slot_t] of slot_r;
    last   : tsn_t;
    gaps   : tsn_t;
  end;

  op_r : record
    kind  : kind_t;
    assoc : assoc_t;
    learn : boolean;
    tsn   : tsn_t;
    first : block_t;
    size  : size_t;
  end;

  writer_r : record
    busy  : boolean;
    op    : op_r;
    count : count_t;
    last  : block_t;
  end;

  -- A chunk is kept under its first block.  Its TSN is checker state.
  chunk_r : record
    status : status_t;
    assoc  : assoc_t;
    size   : size_t;
    tsn    : tsn_t;
  end;

var
  lookup_live   : array [assoc_t] of boolean;
  writer        : writer_r;
  pending       : array [0..PENDING_DEPTH-1] of op_r;
  pending_count : pending_t;

  entry         : array [assoc_t] of entry_r;
  held_blocks   : held_t;

  free          : array [block_t] of boolean;
  link          : array [block_t] of block_t;
  chunk         : array [block_t] of chunk_r;


-- ============================================================================
-- TSN frame
-- ============================================================================

-- Every TSN of an association is kept relative to its cumulative TSN, which
-- therefore stays 0 while the entry is live.  The protocol compares TSNs
-- only by serial difference, so the shift loses no case.
procedure rebase(a : assoc_t; k : tsn_t);
begin
  if entry[a].live then
    entry[a].cum := (entry[a].cum + TSN_VALUES - k) % TSN_VALUES;
    entry[a].last := (entry[a].last + TSN_VALUES - k) % TSN_VALUES;
  endif;
  if writer.busy then
    if writer.op.assoc = a then
      writer.op.tsn := (writer.op.tsn + TSN_VALUES - k) % TSN_VALUES;
    endif;
  endif;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count then
      if pending[i].kind != CLOSE & pending[i].assoc = a then
        pending[i].tsn := (pending[i].tsn + TSN_VALUES - k) % TSN_VALUES;
      endif;
    endif;
  end;
  for b : block_t do
    if !isundefined(chunk[b].tsn) then
      if chunk[b].assoc = a then
        chunk[b].tsn := (chunk[b].tsn + TSN_VALUES - k) % TSN_VALUES;
      endif;
    endif;
  end;
end;

procedure normalize(a : assoc_t);
begin
  if entry[a].live then
    rebase(a, entry[a].cum);
  endif;
end;

-- ============================================================================
-- Window
-- ============================================================================

function occupied(a : assoc_t) : boolean;
begin
  return exists i : slot_t do entry[a].window[i].valid endexists;
end;

procedure clear_slot(var s : slot_r);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(a : assoc_t);
begin
  undefine entry[a];
  entry[a].live := false;
end;

procedure release_chunk(a : assoc_t; first : block_t);
begin
  alias c : chunk[first]; e : entry[a] do
    assert c.assoc = a "chunk released by another association";
    assert c.tsn = (e.last + 1 + e.gaps) % TSN_VALUES "release out of order or gap not counted";
    e.last := c.tsn;
    e.gaps := 0;
    c.status := QUEUED;
    undefine c.tsn;
  end;
end;

procedure discard_chunk(first : block_t);
begin
  assert chunk[first].status = WAITING "discard of a chunk not waiting";
  chunk[first].status := DISCARDED;
  undefine chunk[first].tsn;
end;

-- Slot 0 leaves, released if valid and counted as a gap if not, and the
-- window moves up one TSN
procedure advance(a : assoc_t);
begin
  alias e : entry[a] do
    if e.window[0].valid then
      assert chunk[e.window[0].first].status = HELD "window slot holds a chunk not held";
      held_blocks := held_blocks - e.window[0].size;
      release_chunk(a, e.window[0].first);
    else
      e.gaps := e.gaps + 1;
    endif;
    for i := 0 to SLOTS - 2 do
      e.window[i] := e.window[i + 1];
    end;
    clear_slot(e.window[SLOTS - 1]);
    e.cum := (e.cum + 1) % TSN_VALUES;
  end;
end;

procedure release_window(a : assoc_t);
begin
  while occupied(a) do
    advance(a);
  end;
end;

procedure learn(a : assoc_t; tsn : tsn_t);
begin
  assert !entry[a].live "learn on a live entry";
  clear_entry(a);
  entry[a].live := true;
  entry[a].cum := (tsn + TSN_VALUES - 1 - BACKOFF) % TSN_VALUES;
  for i : slot_t do
    clear_slot(entry[a].window[i]);
  end;
  entry[a].last := entry[a].cum;
  entry[a].gaps := 0;
end;

-- ============================================================================
-- Commit operations
-- ============================================================================

procedure commit_data(o : op_r);
var
  d : tsn_t;
begin
  if o.learn then
    learn(o.assoc, o.tsn);
  else
    assert entry[o.assoc].live "chunk for a freed entry";
  endif;
  assert chunk[o.first].status = WAITING "commit of a chunk not waiting";

  alias e : entry[o.assoc] do
    d := (o.tsn + TSN_VALUES - e.cum - 1) % TSN_VALUES;

    -- duplicate
    if DROP_OLD & d >= HALF_RANGE then
      discard_chunk(o.first);
      return;
    endif;
    if DROP_COPIES & d < SLOTS then
      if e.window[d].valid then
        discard_chunk(o.first);
        return;
      endif;
    endif;

    -- beyond the window
    while d >= SLOTS do
      advance(o.assoc);
      d := d - 1;
    end;

    -- insert
    e.window[d].valid := true;
    e.window[d].first := o.first;
    e.window[d].size := o.size;
    chunk[o.first].status := HELD;
    held_blocks := held_blocks + o.size;

    -- forced out of the reserve
    if held_blocks > BLOCKS - RESERVE then
      for i := 0 to d do
        advance(o.assoc);
      end;
    endif;

    -- leading run
    while e.window[0].valid do
      advance(o.assoc);
    end;
  end;
end;

-- A truncated chunk that learned its entry at lookup must still write the
-- fresh state, because the lookup already counts the entry as live
procedure commit_truncated(o : op_r);
begin
  if o.learn then
    if ERROR_LEARNS then
      learn(o.assoc, o.tsn);
    endif;
  else
    assert entry[o.assoc].live "chunk for a freed entry";
  endif;
  discard_chunk(o.first);
end;

procedure commit_close(o : op_r);
begin
  assert entry[o.assoc].live "close of a freed entry";
  if CLOSE_SWEEPS then
    release_window(o.assoc);
  endif;
  clear_entry(o.assoc);
end;

-- ============================================================================
-- Block accounting
-- ============================================================================

procedure mark_chain(var count : holders_t; first : block_t; size : count_t);
var
  x : block_t;
begin
  x := first;
  for i := 1 to size do
    count[x] := count[x] + 1;
    if i < size then
      x := link[x];
    endif;
  end;
end;

-- A block is counted once for each place that holds it: the free list, the
-- chunk being written, the commit requests, the windows and the release queue
function blocks_held_once() : boolean;
var
  count : holders_t;
begin
  for b : block_t do
    count[b] := 0;
    if free[b] then
      count[b] := 1;
    endif;
  end;
  if writer.busy & writer.count > 0 then
    mark_chain(count, writer.op.first, writer.count);
  endif;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count then
      if pending[i].kind != CLOSE then
        mark_chain(count, pending[i].first, pending[i].size);
      endif;
    endif;
  end;
  for a : assoc_t do
    if entry[a].live then
      for i : slot_t do
        if entry[a].window[i].valid then
          mark_chain(count, entry[a].window[i].first, entry[a].window[i].size);
        endif;
      end;
    endif;
  end;
  for b : block_t do
    if !isundefined(chunk[b].status) then
      if chunk[b].status = QUEUED | chunk[b].status = DISCARDED then
        mark_chain(count, b, chunk[b].size);
      endif;
    endif;
  end;
  return forall b : block_t do count[b] = 1 endforall;
end;

function window_blocks() : 0..16;
var
  n : 0..16;
begin
  n := 0;
  for a : assoc_t do
    if entry[a].live then
      for i : slot_t do
        if entry[a].window[i].valid then
          n := n + entry[a].window[i].size;
        endif;
      end;
    endif;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return !writer.busy
       & pending_count = 0
       & forall b : block_t do isundefined(chunk[b].status) endforall
       & forall a : assoc_t do !entry[a].live | !occupied(a) endforall;
end;

-- ============================================================================
-- Ingress and lookup
-- ============================================================================

procedure push_pending(o : op_r);
begin
  assert pending_count < PENDING_DEPTH "commit request overflow";
  pending[pending_count] := o;
  pending_count := pending_count + 1;
end;

procedure allocate_block(b : block_t);
begin
  free[b] := false;
  if writer.count = 0 then
    writer.op.first := b;
    chunk[b].status := WRITING;
    chunk[b].assoc := writer.op.assoc;
    chunk[b].size := writer.op.size;
    chunk[b].tsn := writer.op.tsn;
  else
    link[writer.last] := b;
  endif;
  writer.last := b;
  writer.count := writer.count + 1;
end;

procedure finish_chunk();
begin
  chunk[writer.op.first].status := WAITING;
  push_pending(writer.op);
  undefine writer;
  writer.busy := false;
end;

function block_wanted() : boolean;
begin
  return writer.busy & writer.count < writer.op.size;
end;

function chunk_complete() : boolean;
begin
  return writer.busy & writer.count = writer.op.size & pending_count < PENDING_DEPTH;
end;

-- The sender picks a TSN from the cumulative TSN up to two beyond the
-- window, which covers duplicates, fills, gaps and window jumps
ruleset a : assoc_t; t : offset_t; s : size_t; k : kind_t do
  rule "chunk starts"
    !writer.busy & (k = DATA | k = TRUNCATED & s = 1)
  ==>
  begin
    undefine writer;
    writer.busy := true;
    writer.op.kind := k;
    writer.op.assoc := a;
    writer.op.learn := !lookup_live[a];
    writer.op.tsn := t;
    writer.op.size := s;
    writer.count := 0;
    lookup_live[a] := true;
  end;
end;

ruleset b : block_t do
  rule "block allocated"
    block_wanted() & free[b]
  ==>
  begin
    allocate_block(b);
  end;
end;

rule "chunk written"
  chunk_complete()
==>
begin
  finish_chunk();
end;

ruleset a : assoc_t do
  rule "close seen"
    !writer.busy & lookup_live[a] & (pending_count < PENDING_DEPTH | !CLOSE_QUEUED)
  ==>
  var
    o : op_r;
  begin
    undefine o;
    o.kind := CLOSE;
    o.assoc := a;
    o.learn := false;
    lookup_live[a] := false;
    if CLOSE_QUEUED then
      push_pending(o);
    elsif entry[a].live then
      commit_close(o);
    endif;
  end;
end;

-- ============================================================================
-- Commit
-- ============================================================================

procedure commit_next();
var
  o : op_r;
begin
  o := pending[0];
  for i := 1 to PENDING_DEPTH do
    if i < PENDING_DEPTH then
      pending[i - 1] := pending[i];
    endif;
  end;
  undefine pending[PENDING_DEPTH - 1];
  pending_count := pending_count - 1;

  switch o.kind
    case DATA:      commit_data(o);
    case TRUNCATED: commit_truncated(o);
    case CLOSE:     commit_close(o);
  endswitch;
  normalize(o.assoc);
end;

procedure sweep(a : assoc_t);
begin
  release_window(a);
  normalize(a);
end;

function sweep_allowed(a : assoc_t) : boolean;
begin
  return HOLD_SWEEP & entry[a].live & occupied(a);
end;

rule "op committed"
  pending_count > 0
==>
begin
  commit_next();
end;

-- The age may expire at any time after it restarts, which stands for the
-- shortest hold time.  A window flush is the same operation.
ruleset a : assoc_t do
  rule "window swept"
    sweep_allowed(a)
  ==>
  begin
    sweep(a);
  end;
end;

-- ============================================================================
-- Egress
-- ============================================================================

function released(first : block_t) : boolean;
begin
  if isundefined(chunk[first].status) then
    return false;
  endif;
  return chunk[first].status = QUEUED | chunk[first].status = DISCARDED;
end;

procedure read_release(first : block_t);
var
  b    : block_t;
  next : block_t;
  size : size_t;
begin
  size := chunk[first].size;
  undefine chunk[first];
  b := first;
  for i := 1 to size do
    assert !free[b] "block freed twice";
    free[b] := true;
    if i < size then
      next := link[b];
      undefine link[b];
      b := next;
    endif;
  end;
end;

-- The release queue is kept as the set of released chunks, and the egress
-- side may read any of them.  This covers the queue order, which the release
-- order check already holds to TSN order.
ruleset first : block_t do
  rule "release read"
    released(first)
  ==>
  begin
    read_release(first);
  end;
end;

-- ============================================================================
-- Drain
-- ============================================================================

-- From every state, with no new chunk, the chunk being written and the
-- commit requests must complete without a sweep, using the blocks that the
-- egress side frees.  Sweeps must then empty every window.  Each step run
-- here is one that the rules above can take.
rule "drain check"
  !quiet()
==>
var
  moved : boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for b : block_t do
      if released(b) then
        read_release(b);
        moved := true;
      endif;
    end;
    for b : block_t do
      if block_wanted() & free[b] then
        allocate_block(b);
        moved := true;
      endif;
    end;
    if chunk_complete() then
      finish_chunk();
      moved := true;
    endif;
    if pending_count > 0 then
      commit_next();
      moved := true;
    endif;
  end;
  assert !writer.busy & pending_count = 0 "ingress waits for a block that only a sweep frees";

  for a : assoc_t do
    if sweep_allowed(a) then
      sweep(a);
    endif;
  end;
  for b : block_t do
    if released(b) then
      read_release(b);
    endif;
  end;
  assert quiet() "windows do not drain";
end;

-- ============================================================================
-- Reset and properties
-- ============================================================================

startstate "reset"
begin
  for a : assoc_t do
    lookup_live[a] := false;
    clear_entry(a);
  end;
  undefine writer;
  writer.busy := false;
  undefine pending;
  pending_count := 0;
  held_blocks := 0;
  for b : block_t do
    free[b] := true;
    undefine link[b];
    undefine chunk[b];
  end;
end;

invariant "every block has exactly one holder"
  blocks_held_once();

invariant "held blocks counted"
  held_blocks = window_blocks();

invariant "windows keep the reserve"
  held_blocks <= BLOCKS - RESERVE;

invariant "lookup and commit agree once requests drain"
  pending_count = 0 & !writer.busy
  -> forall a : assoc_t do lookup_live[a] = entry[a].live endforall;
