-- ============================================================================
-- commit_pipeline.m : cycle model of the window commit pipeline
-- ============================================================================

const
  ASSOCS       : 2;
  SLOTS        : 2;
  BLOCKS       : 3;
  RESERVE      : 1;
  CHUNK_BLOCKS : 2;
  BACKOFF      : 1;
  TSN_VALUES   : 16;
  HALF_RANGE   : 8;
  SENDER_SPAN  : SLOTS + 1;
  QUEUE_DEPTH  : 3;
  BATCH        : SLOTS + 1;
  DRAIN_CYCLES : 64;
  BYPASS       : true;

  -- protective rules, switched off one at a time in the counterexample runs
  HOLD_SWEEP   : true;
  DROP_COPIES  : true;
  CLOSE_SWEEPS : true;
  SWEEP_QUEUED : true;
  AGE_RESTART  : true;
  SWEEP_FIRST  : true;
  FREE_ON_READ : true;

type
  assoc_t       : scalarset(ASSOCS);
  block_t       : scalarset(BLOCKS);
  tsn_t         : 0..TSN_VALUES-1;
  offset_t      : 0..SENDER_SPAN;
  slot_t        : 0..SLOTS-1;
  size_t        : 1..CHUNK_BLOCKS;
  count_t       : 0..CHUNK_BLOCKS;
  held_t        : 0..BLOCKS;
  free_count_t  : 0..BLOCKS;
  queue_count_t : 0..QUEUE_DEPTH;
  holders_t     : array [block_t] of 0..8;

  kind_t        : enum { DATA, CLOSE, SWEEP };
  header_t      : 0..(SENDER_SPAN + 1) * CHUNK_BLOCKS + 1;
  status_t      : enum { WRITING, WAITING, HELD, QUEUED, DISCARDED };

  slot_r : record
    valid : boolean;
    first : block_t;
    size  : size_t;
  end;

  word_r : record
    cum    : tsn_t;
    window : array [slot_t] of slot_r;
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

  request_r : record
    valid : boolean;
    op    : op_r;
  end;

  stage_r : record
    valid : boolean;
    op    : op_r;
    word  : word_r;
  end;

  held_word_r : record
    valid : boolean;
    index : assoc_t;
    word  : word_r;
  end;

  release_r : record
    first   : block_t;
    size    : size_t;
    discard : boolean;
  end;

  egress_r : record
    busy    : boolean;
    current : block_t;
    left    : size_t;
  end;

  -- checker state: a chunk under its first block, and for each association
  -- whether its entry is live, the TSN of its last release and the gaps
  -- counted since
  chunk_r : record
    status : status_t;
    assoc  : assoc_t;
    tsn    : tsn_t;
  end;

  order_r : record
    live : boolean;
    last : tsn_t;
    gaps : tsn_t;
  end;

var
  odd          : boolean;

  lookup_live  : array [assoc_t] of boolean;
  writer       : writer_r;
  request      : request_r;

  sram         : array [assoc_t] of word_r;
  stage        : stage_r;
  bypass       : held_word_r;
  write        : held_word_r;

  held_blocks  : held_t;
  occupied     : array [assoc_t] of boolean;
  aged         : array [assoc_t] of boolean;

  free_list    : array [0..BLOCKS-1] of block_t;
  free_count   : free_count_t;
  link         : array [block_t] of block_t;

  queue        : array [0..QUEUE_DEPTH-1] of release_r;
  queue_count  : queue_count_t;
  egress       : egress_r;

  chunk        : array [block_t] of chunk_r;
  order        : array [assoc_t] of order_r;

-- ============================================================================
-- TSN frame
-- ============================================================================

-- Every TSN of an association, in the SRAM, the bypass, the pending write and
-- in flight, is kept relative to its latest cumulative TSN.  The pipeline
-- compares TSNs only by serial difference, so the shift loses no case, and a
-- stale copy keeps its distance from the latest.
function shifted(x : tsn_t; k : tsn_t) : tsn_t;
begin
  return (x + TSN_VALUES - k) % TSN_VALUES;
end;

procedure rebase(a : assoc_t; k : tsn_t);
begin
  if !isundefined(sram[a].cum) then
    sram[a].cum := shifted(sram[a].cum, k);
  endif;
  if bypass.valid then
    if bypass.index = a & !isundefined(bypass.word.cum) then
      bypass.word.cum := shifted(bypass.word.cum, k);
    endif;
  endif;
  if write.valid then
    if write.index = a & !isundefined(write.word.cum) then
      write.word.cum := shifted(write.word.cum, k);
    endif;
  endif;
  if writer.busy then
    if writer.op.assoc = a then
      writer.op.tsn := shifted(writer.op.tsn, k);
    endif;
  endif;
  if request.valid then
    if request.op.kind = DATA & request.op.assoc = a then
      request.op.tsn := shifted(request.op.tsn, k);
    endif;
  endif;
  for b : block_t do
    if !isundefined(chunk[b].tsn) then
      if chunk[b].assoc = a then
        chunk[b].tsn := shifted(chunk[b].tsn, k);
      endif;
    endif;
  end;
  if order[a].live then
    order[a].last := shifted(order[a].last, k);
  endif;
end;

-- ============================================================================
-- Window arithmetic on the word in the compare stage
-- ============================================================================

-- The word that the next operation must see: the pending write if there is
-- one for the index, the SRAM otherwise
function latest(a : assoc_t) : word_r;
begin
  if write.valid then
    if write.index = a then
      return write.word;
    endif;
  endif;
  return sram[a];
end;

function occupied_word(w : word_r) : boolean;
begin
  return exists i : slot_t do w.window[i].valid endexists;
end;

procedure clear_slot(var s : slot_r);
begin
  undefine s;
  s.valid := false;
end;

procedure push_release(first : block_t; size : size_t; discard : boolean);
begin
  assert queue_count < QUEUE_DEPTH "release queue overflow";
  queue[queue_count].first := first;
  queue[queue_count].size := size;
  queue[queue_count].discard := discard;
  queue_count := queue_count + 1;
end;

procedure release_chunk(a : assoc_t; first : block_t; size : size_t);
begin
  alias c : chunk[first]; g : order[a] do
    assert c.status = HELD "released chunk not held";
    assert c.assoc = a "chunk released by another association";
    assert c.tsn = (g.last + 1 + g.gaps) % TSN_VALUES "release out of order or gap not counted";
    g.last := c.tsn;
    g.gaps := 0;
    c.status := QUEUED;
    undefine c.tsn;
    push_release(first, size, false);
  end;
end;

procedure discard_chunk(first : block_t; size : size_t);
begin
  assert chunk[first].status = WAITING "discard of a chunk not waiting";
  chunk[first].status := DISCARDED;
  undefine chunk[first].tsn;
  push_release(first, size, true);
end;

procedure advance(a : assoc_t; var w : word_r);
begin
  if w.window[0].valid then
    held_blocks := held_blocks - w.window[0].size;
    release_chunk(a, w.window[0].first, w.window[0].size);
  else
    order[a].gaps := order[a].gaps + 1;
  endif;
  for i := 0 to SLOTS - 2 do
    w.window[i] := w.window[i + 1];
  end;
  clear_slot(w.window[SLOTS - 1]);
  w.cum := (w.cum + 1) % TSN_VALUES;
end;

procedure release_window(a : assoc_t; var w : word_r);
begin
  while occupied_word(w) do
    advance(a, w);
  end;
end;

procedure insert_chunk(o : op_r; var w : word_r);
var
  d : tsn_t;
begin
  d := (o.tsn + TSN_VALUES - w.cum - 1) % TSN_VALUES;

  -- duplicate
  if d >= HALF_RANGE then
    discard_chunk(o.first, o.size);
    return;
  endif;
  if DROP_COPIES & d < SLOTS then
    if w.window[d].valid then
      discard_chunk(o.first, o.size);
      return;
    endif;
  endif;

  -- beyond the window
  while d >= SLOTS do
    advance(o.assoc, w);
    d := d - 1;
  end;

  -- insert
  assert chunk[o.first].status = WAITING "insert of a chunk not waiting";
  w.window[d].valid := true;
  w.window[d].first := o.first;
  w.window[d].size := o.size;
  chunk[o.first].status := HELD;
  held_blocks := held_blocks + o.size;

  -- forced out of the reserve
  if held_blocks > BLOCKS - RESERVE then
    for i := 0 to d do
      advance(o.assoc, w);
    end;
  endif;

  -- leading run
  while w.window[0].valid do
    advance(o.assoc, w);
  end;
end;

-- ============================================================================
-- Pipeline stages
-- ============================================================================

-- Compare, insert and shift.  The result goes to the bypass and to the
-- pending write, and the release batch to the queue.
procedure compare_stage();
var
  w         : word_r;
  a         : assoc_t;
  was_empty : boolean;
  old_cum   : tsn_t;
begin
  alias o : stage.op do
    a := o.assoc;
    w := stage.word;
    if BYPASS & bypass.valid then
      if bypass.index = a then
        w := bypass.word;
      endif;
    endif;

    -- learn
    if o.kind = DATA & o.learn then
      assert !order[a].live "learn on a live entry";
      undefine w;
      w.cum := (o.tsn + TSN_VALUES - 1 - BACKOFF) % TSN_VALUES;
      for i : slot_t do
        clear_slot(w.window[i]);
      end;
      order[a].live := true;
      order[a].last := w.cum;
      order[a].gaps := 0;
    else
      assert order[a].live "operation on a freed entry";
    endif;

    was_empty := !occupied_word(w);
    old_cum := w.cum;
    switch o.kind
      case DATA:
        insert_chunk(o, w);
      case SWEEP:
        release_window(a, w);
      case CLOSE:
        if CLOSE_SWEEPS then
          release_window(a, w);
        endif;
        undefine w;
        order[a].live := false;
        undefine order[a].last;
        undefine order[a].gaps;
    endswitch;

    -- age and occupied vector
    if o.kind = CLOSE then
      occupied[a] := false;
      aged[a] := false;
    else
      occupied[a] := occupied_word(w);
      if AGE_RESTART & w.cum != old_cum | was_empty & occupied[a] then
        aged[a] := false;
      endif;
      if !occupied[a] then
        aged[a] := false;
      endif;
    endif;

    bypass.valid := true;
    bypass.index := a;
    bypass.word := w;
    write.valid := true;
    write.index := a;
    write.word := w;

    if o.kind != CLOSE then
      rebase(a, w.cum);
    endif;
  end;
  undefine stage;
  stage.valid := false;
end;

procedure write_back();
begin
  if write.valid then
    sram[write.index] := write.word;
    undefine write;
    write.valid := false;
  endif;
end;

function sweep_wanted(a : assoc_t) : boolean;
begin
  return occupied[a] & aged[a];
end;

-- A sweep that reads and writes the macros itself, outside the pipeline
procedure sweep_in_place(a : assoc_t);
var
  w : word_r;
begin
  w := sram[a];
  release_window(a, w);
  sram[a] := w;
  occupied[a] := false;
  aged[a] := false;
  rebase(a, w.cum);
end;

-- Read the state and window words for one operation.  A sweep takes the
-- slot ahead of the next chunk, and the rule guard picks which one.
procedure read_stage(pick : assoc_t);
var
  o : op_r;
begin
  if queue_count > QUEUE_DEPTH - BATCH then
    return;
  endif;
  undefine o;
  if sweep_wanted(pick) & !SWEEP_QUEUED then
    sweep_in_place(pick);
    return;
  endif;
  if sweep_wanted(pick) & (SWEEP_FIRST | !request.valid) then
    o.kind := SWEEP;
    o.assoc := pick;
    o.learn := false;
  elsif request.valid then
    o := request.op;
    undefine request;
    request.valid := false;
  else
    return;
  endif;
  stage.valid := true;
  stage.op := o;
  stage.word := sram[o.assoc];
end;

-- ============================================================================
-- Ingress and egress
-- ============================================================================

-- Header 0 is no chunk, the last value a CLOSE, and the rest a DATA chunk
-- with its TSN offset and size
procedure start_chunk(header : header_t; a : assoc_t);
var
  o : op_r;
begin
  if header = 0 then
    return;
  endif;
  undefine o;
  if header = (SENDER_SPAN + 1) * CHUNK_BLOCKS + 1 then
    o.kind := CLOSE;
    o.assoc := a;
    o.learn := false;
    lookup_live[a] := false;
    request.valid := true;
    request.op := o;
    return;
  endif;
  undefine writer;
  writer.busy := true;
  writer.op.kind := DATA;
  writer.op.assoc := a;
  writer.op.learn := !lookup_live[a];
  writer.op.tsn := (header - 1) / CHUNK_BLOCKS;
  writer.op.size := (header - 1) % CHUNK_BLOCKS + 1;
  writer.count := 0;
  lookup_live[a] := true;
end;

procedure write_chunk();
var
  b : block_t;
begin
  if !writer.busy then
    return;
  endif;

  -- chunk complete
  if writer.count = writer.op.size then
    if !request.valid then
      chunk[writer.op.first].status := WAITING;
      request.valid := true;
      request.op := writer.op;
      undefine writer;
      writer.busy := false;
    endif;
    return;
  endif;

  -- next block, or wait for one
  if free_count = 0 then
    return;
  endif;
  b := free_list[0];
  for i := 1 to BLOCKS - 1 do
    if i < free_count then
      free_list[i - 1] := free_list[i];
    endif;
  end;
  undefine free_list[free_count - 1];
  free_count := free_count - 1;
  if writer.count = 0 then
    writer.op.first := b;
    chunk[b].status := WRITING;
    chunk[b].assoc := writer.op.assoc;
    chunk[b].tsn := writer.op.tsn;
  else
    link[writer.last] := b;
  endif;
  writer.last := b;
  writer.count := writer.count + 1;
end;

procedure free_block(b : block_t);
begin
  for i := 0 to BLOCKS - 1 do
    if i < free_count then
      assert free_list[i] != b "block freed twice";
    endif;
  end;
  free_list[free_count] := b;
  free_count := free_count + 1;
end;

procedure read_egress();
var
  b : block_t;
begin
  if !egress.busy & queue_count > 0 then
    alias c : chunk[queue[0].first] do
      if queue[0].discard then
        assert c.status = DISCARDED "egress discard of a live chunk";
      else
        assert c.status = QUEUED "egress release of a chunk not queued";
      endif;
      undefine c;
    end;
    egress.busy := true;
    egress.current := queue[0].first;
    egress.left := queue[0].size;
    if !FREE_ON_READ then
      b := queue[0].first;
      for i := 1 to CHUNK_BLOCKS do
        if i <= queue[0].size then
          free_block(b);
          if i < queue[0].size then
            b := link[b];
          endif;
        endif;
      end;
    endif;
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  endif;

  if egress.busy then
    b := egress.current;
    if FREE_ON_READ then
      free_block(b);
    endif;
    if egress.left > 1 then
      egress.current := link[b];
      egress.left := egress.left - 1;
      undefine link[b];
    else
      undefine egress;
      egress.busy := false;
    endif;
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clock(header : header_t; a : assoc_t; expire : boolean; e : assoc_t;
                pick : assoc_t; ready : boolean);
begin
  if odd then
    write_back();
    if stage.valid then
      compare_stage();
    endif;
  else
    read_stage(pick);
  endif;

  start_chunk(header, a);
  write_chunk();

  if ready then
    read_egress();
  endif;

  if expire then
    aged[e] := true;
  endif;

  odd := !odd;
end;

-- One rule is one clock cycle.  Its parameters are the inputs of the
-- cycle: a chunk header at ingress, an age that expires, and the egress
-- ready.  In an even cycle with sweeps wanted, pick chooses the sweep.
-- Headers and expiries come in even cycles only, because operations issue
-- in even cycles and an odd arrival gives no issue order that an even one
-- does not.
ruleset header : header_t; a : assoc_t; expire : boolean; e : assoc_t;
        pick : assoc_t; ready : boolean do
  rule "cycle"
    (header = 0 | !odd & !writer.busy)
    & (header != (SENDER_SPAN + 1) * CHUNK_BLOCKS + 1 | lookup_live[a] & !request.valid)
    & (!expire | HOLD_SWEEP & !odd & occupied[e] & !aged[e])
    & (odd | sweep_wanted(pick) | !exists x : assoc_t do sweep_wanted(x) endexists)
  ==>
  begin
    clock(header, a, expire, e, pick, ready);
  end;
end;

-- ============================================================================
-- Reset and properties
-- ============================================================================

startstate "reset"
begin
  odd := false;
  for x : assoc_t do
    lookup_live[x] := false;
    undefine sram[x];
    occupied[x] := false;
    aged[x] := false;
    undefine order[x];
    order[x].live := false;
  end;
  undefine writer;
  writer.busy := false;
  undefine request;
  request.valid := false;
  undefine stage;
  stage.valid := false;
  undefine bypass;
  bypass.valid := false;
  undefine write;
  write.valid := false;
  held_blocks := 0;
  free_count := 0;
  undefine free_list;
  for b : block_t do
    free_list[free_count] := b;
    free_count := free_count + 1;
    undefine link[b];
    undefine chunk[b];
  end;
  undefine queue;
  queue_count := 0;
  undefine egress;
  egress.busy := false;
end;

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
-- chunk being written, the request, the compare stage, the windows as the
-- latest word shows them, the release queue and the egress side
function blocks_held_once() : boolean;
var
  count : holders_t;
  w     : word_r;
begin
  for b : block_t do
    count[b] := 0;
  end;
  for i := 0 to BLOCKS - 1 do
    if i < free_count then
      count[free_list[i]] := count[free_list[i]] + 1;
    endif;
  end;
  if writer.busy & writer.count > 0 then
    mark_chain(count, writer.op.first, writer.count);
  endif;
  if request.valid & request.op.kind = DATA then
    mark_chain(count, request.op.first, request.op.size);
  endif;
  if stage.valid & stage.op.kind = DATA then
    mark_chain(count, stage.op.first, stage.op.size);
  endif;
  for x : assoc_t do
    if order[x].live then
      w := latest(x);
      for i : slot_t do
        if w.window[i].valid then
          mark_chain(count, w.window[i].first, w.window[i].size);
        endif;
      end;
    endif;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      mark_chain(count, queue[i].first, queue[i].size);
    endif;
  end;
  if egress.busy then
    mark_chain(count, egress.current, egress.left);
  endif;
  return forall b : block_t do count[b] = 1 endforall;
end;

function window_blocks() : 0..16;
var
  n : 0..16;
  w : word_r;
begin
  n := 0;
  for x : assoc_t do
    if order[x].live then
      w := latest(x);
      for i : slot_t do
        if w.window[i].valid then
          n := n + w.window[i].size;
        endif;
      end;
    endif;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return !writer.busy
       & !request.valid
       & !stage.valid
       & queue_count = 0
       & !egress.busy
       & forall x : assoc_t do !occupied[x] endforall;
end;

invariant "every block has exactly one holder"
  blocks_held_once();

invariant "held blocks counted"
  held_blocks = window_blocks();

invariant "windows keep the reserve"
  held_blocks <= BLOCKS - RESERVE;

function occupied_matches(x : assoc_t) : boolean;
var
  w : word_r;
begin
  if !order[x].live then
    return !occupied[x];
  endif;
  w := latest(x);
  return occupied[x] = occupied_word(w);
end;

invariant "occupied vector matches the windows"
  forall x : assoc_t do occupied_matches(x) endforall;


-- ============================================================================
-- Drain
-- ============================================================================

-- From every state, cycles with no new chunk, the egress always ready and
-- each age expiring as soon as it may must empty the pipeline, the windows
-- and the queue.  Each cycle run here is one that the cycle rule can take,
-- so the drained state adds no behaviour.
rule "drain check"
  !quiet()
==>
var
  n      : 0..DRAIN_CYCLES;
  pick   : assoc_t;
  expire : boolean;
  e      : assoc_t;
begin
  n := 0;
  while !quiet() & n < DRAIN_CYCLES do
    expire := false;
    for x : assoc_t do
      pick := x;
      e := x;
    end;
    for x : assoc_t do
      if sweep_wanted(x) then
        pick := x;
      endif;
      if HOLD_SWEEP & !odd & occupied[x] & !aged[x] then
        expire := true;
        e := x;
      endif;
    end;
    clock(0, pick, expire, e, pick, true);
    n := n + 1;
  end;
  assert quiet() "pipeline does not drain";
end;
