-- ============================================================================
-- pipeline.m : lane pipeline and array engine, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
-- PLANTED_FAULT is 0 for the design. Other values plant one known-bad rule
-- so that the checker can be seen to catch it:
-- 1 scrub writes back what the load saw, 2 miss decision taken at S1,
-- 3 no limit of one scrub per access, 4 store retries every tag error,
-- 5 a younger miss may take a fill buffer before an older waiting one,
-- 6 a younger load may take the maintenance slot before an older waiting one,
-- 7 woken loads replay lowest slot first, 8 engine starts by fixed priority
-- with nothing owed.
const
  PLANTED_FAULT  : 0;
  REQUESTS       : 3;
  LOAD_SLOTS     : 3;
  STORE_ENTRIES  : 2;
  FILL_BUFFERS   : 2;
  WAYS           : 2;
  LINES          : 2;
  QUEUE          : 2;
  FLIPS          : 1;
  STORE_RETRIES  : 1;
  STORE_WAIT     : 4;
  STORE_REQUESTS : true;
  STUCK_BITS     : true;

type
  line_t    : 0..LINES-1;
  way_t     : 0..WAYS-1;
  slot_t    : 0..LOAD_SLOTS-1;
  entry_t   : 0..STORE_ENTRIES-1;
  depth_t   : 0..STORE_ENTRIES;
  fill_t    : 0..FILL_BUFFERS-1;
  queue_t   : 0..QUEUE-1;
  qdepth_t  : 0..QUEUE;
  seq_t     : 0..REQUESTS;
  flips_t   : 0..FLIPS;
  retry_t   : 0..STORE_RETRIES;
  phase_t   : 0..5;
  offer_t   : 0..2*LINES;
  beat_t    : 0..FILL_BUFFERS;
  inject_t  : 0..2*WAYS;
  passed_t  : 0..1;
  waited_t  : 0..STORE_WAIT+1;
  class_t   : enum { CLEAN, CORRECTABLE, UNCORRECTABLE };
  fault_t   : enum { NO_FAULT, TAG_STUCK, DATA_STUCK };

  -- arrays of one set
  tag_r : record
    valid : boolean;
    line  : line_t;
    flips : flips_t;
  end;
  data_r : record
    value : seq_t;
    flips : flips_t;
  end;

  -- what an access read from one way
  view_r : record
    valid      : boolean;
    line       : line_t;
    tag_class  : class_t;
    value      : seq_t;
    data_class : class_t;
  end;
  views_t : array [way_t] of view_r;

  request_r : record
    store : boolean;
    line  : line_t;
    value : seq_t;
    slot  : slot_t;
  end;

  load_state_t : enum { L_FREE, L_QUEUED, L_PIPE, L_WAIT_MASK, L_WAIT_ENGINE,
                        L_WAIT_FILL, L_REPLAY, L_FILL };

  -- resource a load waits for, from the S3 pass that parked it to its next
  wants_t : enum { WANTS_NOTHING, WANTS_FILL, WANTS_ENGINE };

  load_r : record
    state    : load_state_t;
    line     : line_t;
    expect   : seq_t;
    wait     : array [entry_t] of boolean;
    scrubbed : boolean;
    fill     : fill_t;
    seen     : boolean;           -- fill buffer with its line at S1
    older    : array [slot_t] of boolean;
    wants    : wants_t;
    passed   : passed_t;          -- younger loads served first
  end;

  stage_r : record
    valid : boolean;
    slot  : slot_t;
    view  : views_t;
  end;

  entry_state_t : enum { S_PENDING, S_UPDATING, S_ISSUED };
  entry_r : record
    state      : entry_state_t;
    line       : line_t;
    value      : seq_t;
    wait_loads : array [slot_t] of boolean;
    wait_fills : array [fill_t] of boolean;
  end;

  fill_state_t : enum { F_FREE, F_AR, F_BEAT, F_INSTALL, F_INSTALLING,
                        F_VISIBLE1, F_VISIBLE2 };
  fill_r : record
    state  : fill_state_t;
    line   : line_t;
    victim : way_t;
    value  : seq_t;
  end;

  -- scrub or invalidate asked for by S3
  ask_kind_t : enum { ASK_NONE, ASK_TAG_SCRUB, ASK_DATA_SCRUB, ASK_INVALIDATE };
  ask_r : record
    kind : ask_kind_t;
    way  : way_t;
    view : view_r;                -- what the load saw
  end;

  engine_op_t : enum { E_IDLE, E_TAG_SCRUB, E_DATA_SCRUB, E_INVALIDATE, E_INSTALL, E_STORE };
  store_end_t : enum { END_WRITE, END_MEMORY_ONLY, END_TAG_SCRUB, END_TAG_INVALIDATE,
                       END_DATA_INVALIDATE };
  engine_r : record
    op      : engine_op_t;
    phase   : phase_t;
    way     : way_t;
    fill    : fill_t;
    line    : line_t;
    value   : seq_t;
    seen    : view_r;             -- load's view, for the planted stale scrub
    ending  : store_end_t;
    hit     : boolean;
    retries : retry_t;
  end;

  -- engine requests passed over at a start
  owed_r : record
    maintenance : boolean;
    install     : boolean;
    store       : boolean;
  end;

var
  tags          : array [way_t] of tag_r;
  data          : array [way_t] of data_r;
  plru          : way_t;
  fault         : fault_t;
  injected      : flips_t;

  queue         : array [queue_t] of request_r;
  queue_count   : qdepth_t;
  loads         : array [slot_t] of load_r;
  s2            : stage_r;
  s3            : stage_r;
  sb            : array [entry_t] of entry_r;
  sb_count      : depth_t;
  fills         : array [fill_t] of fill_r;
  ask           : ask_r;
  engine        : engine_r;
  owed          : owed_r;
  memory        : array [line_t] of seq_t;

  -- ghost state
  issued        : seq_t;
  newest        : array [line_t] of seq_t;
  store_waited  : waited_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function class_of(flips : 0..2) : class_t;
begin
  if flips = 0 then return CLEAN; end;
  if flips = 1 then return CORRECTABLE; end;
  return UNCORRECTABLE;
end;

function tag_flips(w : way_t) : 0..2;
var count : 0..2;
begin
  count := tags[w].flips;
  if fault = TAG_STUCK & w = 0 & count < 2 then
    count := count + 1;
  end;
  return count;
end;

function data_flips(w : way_t) : 0..2;
var count : 0..2;
begin
  count := data[w].flips;
  if fault = DATA_STUCK & w = 0 & count < 2 then
    count := count + 1;
  end;
  return count;
end;

function read_arrays() : views_t;
var view : views_t;
begin
  undefine view;
  for w : way_t do
    view[w].valid := tags[w].valid;
    view[w].tag_class := class_of(tag_flips(w));
    if tags[w].valid then
      view[w].line := tags[w].line;
      view[w].value := data[w].value;
      view[w].data_class := class_of(data_flips(w));
    end;
  end;
  return view;
end;

function fill_for_line(line : line_t) : boolean;
begin
  return exists f : fill_t do fills[f].state != F_FREE & fills[f].line = line end;
end;

function targeted(w : way_t) : boolean;
begin
  return exists f : fill_t do fills[f].state != F_FREE & fills[f].victim = w end;
end;

function victim_exists() : boolean;
begin
  return exists w : way_t do !targeted(w) end;
end;

-- invalid way first, else the PLRU way, never one another fill targets
function victim() : way_t;
begin
  for w : way_t do
    if !tags[w].valid & !targeted(w) then
      return w;
    end;
  end;
  if !targeted(plru) then
    return plru;
  end;
  for w : way_t do
    if !targeted(w) then
      return w;
    end;
  end;
  error "no victim";
end;

function load_waiting(s : slot_t) : boolean;
begin
  return exists e : entry_t do loads[s].wait[e] end;
end;

function entry_waited(e : entry_t) : boolean;
begin
  return exists s : slot_t do
    loads[s].state != L_FREE & loads[s].state != L_QUEUED & loads[s].wait[e]
  end;
end;

function entry_blocked(e : entry_t) : boolean;
begin
  return (exists s : slot_t do sb[e].wait_loads[s] end)
       | (exists f : fill_t do sb[e].wait_fills[f] end);
end;

function head_exists() : boolean;
begin
  return exists e : entry_t do e < sb_count & sb[e].state = S_PENDING end;
end;

function head() : entry_t;
begin
  for e : entry_t do
    if e < sb_count & sb[e].state = S_PENDING then
      return e;
    end;
  end;
  error "no pending store";
end;

function issued_exists() : boolean;
begin
  return exists e : entry_t do e < sb_count & sb[e].state = S_ISSUED end;
end;

function merge_target_exists(line : line_t) : boolean;
var found : boolean;
var target : entry_t;
begin
  found := false;
  for e : entry_t do
    if e < sb_count & sb[e].line = line then
      found := true;
      target := e;
    end;
  end;
  return found & sb[target].state = S_PENDING & !entry_waited(target);
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do loads[s].state = L_FREE end;
end;

function engine_scrubbing() : boolean;
begin
  return ask.kind != ASK_NONE
       | engine.op = E_TAG_SCRUB | engine.op = E_DATA_SCRUB | engine.op = E_INVALIDATE;
end;

-- an older load waits for the resource
function older_wants(s : slot_t; resource : wants_t) : boolean;
begin
  return exists t : slot_t do loads[s].older[t] & loads[t].wants = resource end;
end;

-- the maintenance slot is free for load s
function maintenance_free(s : slot_t) : boolean;
begin
  return !engine_scrubbing() & (PLANTED_FAULT = 6 | !older_wants(s, WANTS_ENGINE));
end;

function fill_free_exists() : boolean;
begin
  return exists f : fill_t do fills[f].state = F_FREE end;
end;

function quiescent() : boolean;
begin
  return issued = REQUESTS
       & queue_count = 0
       & sb_count = 0
       & !s2.valid & !s3.valid
       & engine.op = E_IDLE
       & ask.kind = ASK_NONE
       & (forall s : slot_t do loads[s].state = L_FREE end)
       & (forall f : fill_t do fills[f].state = F_FREE end);
end;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------
procedure respond(s : slot_t; value : seq_t);
begin
  assert value = loads[s].expect "load returned other than the newest older store";
  for e : entry_t do
    if e < sb_count then
      sb[e].wait_loads[s] := false;
    end;
  end;
  undefine loads[s];
  loads[s].state := L_FREE;
  for t : slot_t do
    if loads[t].state != L_FREE then
      loads[t].older[s] := false;
    end;
  end;
end;

-- load s takes a resource that older loads may wait for
procedure take(s : slot_t; resource : wants_t);
begin
  for t : slot_t do
    if loads[s].older[t] & loads[t].wants = resource & loads[t].passed = 0 then
      loads[t].passed := 1;
    end;
  end;
end;

procedure remove_entry(e : entry_t);
begin
  for i : entry_t do
    if i >= e & i + 1 < sb_count then
      sb[i] := sb[i + 1];
      for s : slot_t do
        if loads[s].state != L_FREE & loads[s].state != L_QUEUED then
          loads[s].wait[i] := loads[s].wait[i + 1];
        end;
      end;
    end;
  end;
  sb_count := sb_count - 1;
  undefine sb[sb_count];
  for s : slot_t do
    if loads[s].state != L_FREE & loads[s].state != L_QUEUED then
      loads[s].wait[sb_count] := false;
    end;
  end;
end;

procedure attach(s : slot_t; f : fill_t);
begin
  loads[s].state := L_FILL;
  loads[s].fill := f;
  for e : entry_t do
    if e < sb_count & sb[e].wait_loads[s] then
      sb[e].wait_fills[f] := true;
    end;
  end;
end;

procedure write_tag(w : way_t; valid : boolean; line : line_t);
begin
  undefine tags[w];
  tags[w].valid := valid;
  tags[w].flips := 0;
  if valid then
    tags[w].line := line;
  else
    undefine data[w];
  end;
end;

-- one scrub or invalidation at a time, and to the oldest waiting load
procedure ask_engine(s : slot_t; kind : ask_kind_t; w : way_t; view : view_r);
begin
  if maintenance_free(s) then
    take(s, WANTS_ENGINE);
    ask.kind := kind;
    ask.way := w;
    ask.view := view;
  elsif kind = ASK_INVALIDATE then
    loads[s].wants := WANTS_ENGINE;
  end;
end;

-- S3: classification of the load in s3
procedure classify(var old_fills : array [fill_t] of fill_r);
var s : slot_t;
var view : views_t;
var hit : boolean;
var hit_way : way_t;
var f : fill_t;
var found : boolean;
var chosen : way_t;
begin
  s := s3.slot;
  view := s3.view;
  loads[s].wants := WANTS_NOTHING;

  -- older store still buffered
  if load_waiting(s) then
    loads[s].state := L_WAIT_MASK;
    return;
  end;

  -- tag errors of every way
  for w : way_t do
    if view[w].tag_class = UNCORRECTABLE then
      ask_engine(s, ASK_INVALIDATE, w, view[w]);
      loads[s].state := L_WAIT_ENGINE;
      return;
    end;
  end;
  if !loads[s].scrubbed | PLANTED_FAULT = 3 then
    for w : way_t do
      if view[w].tag_class = CORRECTABLE then
        ask_engine(s, ASK_TAG_SCRUB, w, view[w]);
        loads[s].scrubbed := true;
        loads[s].state := L_WAIT_ENGINE;
        return;
      end;
    end;
  end;

  -- hit way and its data
  hit := false;
  for w : way_t do
    if view[w].valid & view[w].line = loads[s].line then
      hit := true;
      hit_way := w;
    end;
  end;
  if hit then
    if view[hit_way].data_class = UNCORRECTABLE then
      ask_engine(s, ASK_INVALIDATE, hit_way, view[hit_way]);
      loads[s].state := L_WAIT_ENGINE;
      return;
    end;
    if view[hit_way].data_class = CORRECTABLE & (!loads[s].scrubbed | PLANTED_FAULT = 3) then
      ask_engine(s, ASK_DATA_SCRUB, hit_way, view[hit_way]);
      loads[s].scrubbed := true;
      loads[s].state := L_WAIT_ENGINE;
      return;
    end;
    plru := (hit_way + 1) % WAYS;
    respond(s, view[hit_way].value);
    return;
  end;

  -- miss: fill buffers as they stand in this cycle
  found := false;
  for g : fill_t do
    if old_fills[g].state != F_FREE & old_fills[g].line = loads[s].line then
      found := true;
      f := g;
    end;
  end;
  if PLANTED_FAULT = 2 & !loads[s].seen then
    found := false;
  end;
  if found then
    if old_fills[f].state = F_AR | old_fills[f].state = F_BEAT then
      attach(s, f);
    else
      respond(s, old_fills[f].value);
    end;
    return;
  end;

  -- a free buffer only when no older load waits for one
  found := false;
  for g : fill_t do
    if !found & old_fills[g].state = F_FREE & fills[g].state = F_FREE then
      found := true;
      f := g;
    end;
  end;
  if !found | !victim_exists() | (PLANTED_FAULT != 5 & older_wants(s, WANTS_FILL)) then
    loads[s].state := L_WAIT_FILL;
    loads[s].wants := WANTS_FILL;
    return;
  end;
  take(s, WANTS_FILL);
  chosen := victim();
  fills[f].state := F_AR;
  fills[f].line := loads[s].line;
  fills[f].victim := chosen;
  plru := (fills[f].victim + 1) % WAYS;
  attach(s, f);
end;

-- start of an engine operation
-- The fixed order is maintenance, install, store. Requests that a start
-- passes over are owed and go first, in that order, until none is left.
procedure engine_start(var old_ask : ask_r);
var pending : owed_r;
var eligible : owed_r;
var started : boolean;
begin
  pending.maintenance := old_ask.kind != ASK_NONE;
  pending.install := exists f : fill_t do fills[f].state = F_INSTALL end;
  pending.store := false;
  if head_exists() then
    pending.store := !entry_blocked(head());
  end;
  if !pending.maintenance & !pending.install & !pending.store then
    return;
  end;

  eligible := pending;
  if (owed.maintenance & pending.maintenance) | (owed.install & pending.install)
     | (owed.store & pending.store) then
    eligible.maintenance := owed.maintenance & pending.maintenance;
    eligible.install := owed.install & pending.install;
    eligible.store := owed.store & pending.store;
  end;

  -- pick
  if eligible.maintenance then
    eligible.maintenance := false;
    engine.phase := 0;
    engine.way := old_ask.way;
    engine.seen := old_ask.view;
    switch old_ask.kind
      case ASK_TAG_SCRUB:  engine.op := E_TAG_SCRUB;
      case ASK_DATA_SCRUB: engine.op := E_DATA_SCRUB;
      case ASK_INVALIDATE: engine.op := E_INVALIDATE;
    end;
    undefine ask;
    ask.kind := ASK_NONE;
  elsif eligible.install then
    eligible.install := false;
    started := false;
    for f : fill_t do
      if !started & fills[f].state = F_INSTALL then
        started := true;
        fills[f].state := F_INSTALLING;
        engine.op := E_INSTALL;
        engine.phase := 0;
        engine.fill := f;
        engine.way := fills[f].victim;
      end;
    end;
  else
    eligible.store := false;
    engine.op := E_STORE;
    engine.phase := 0;
    engine.line := sb[head()].line;
    engine.value := sb[head()].value;
    engine.retries := 0;
    sb[head()].state := S_UPDATING;
  end;

  if PLANTED_FAULT != 8 then
    owed := eligible;
  end;

  -- ghost count of starts that passed over the store
  if engine.op = E_STORE then
    store_waited := 0;
  elsif pending.store & store_waited <= STORE_WAIT then
    store_waited := store_waited + 1;
  end;
end;

-- one engine cycle; returns whether it holds the arrays this cycle
function engine_step() : boolean;
var uses : boolean;
var flips : 0..2;
var tag_error : boolean;
var tag_way : way_t;
var tag_bad : boolean;
var e : entry_t;
var written : tag_r;
begin
  uses := false;
  switch engine.op
  case E_IDLE:
    return false;

  case E_TAG_SCRUB:
    if engine.phase = 0 then
      uses := true;
    elsif engine.phase = 3 then
      uses := true;
      -- a scrub writes back the row as its own read found it
      undefine written;
      written.valid := tags[engine.way].valid;
      if written.valid then
        written.line := tags[engine.way].line;
      end;
      if PLANTED_FAULT = 1 then
        written.valid := engine.seen.valid;
        undefine written.line;
        if written.valid then
          written.line := engine.seen.line;
        end;
      end;
      assert written.valid = tags[engine.way].valid
           & (!written.valid | written.line = tags[engine.way].line)
           "stale scrub write";
      if class_of(tag_flips(engine.way)) = UNCORRECTABLE then
        write_tag(engine.way, false, 0);
      else
        tags[engine.way].flips := 0;
      end;
      undefine engine;
      engine.op := E_IDLE;
      return uses;
    end;

  case E_DATA_SCRUB:
    if engine.phase = 0 then
      uses := true;
    elsif engine.phase = 3 then
      uses := true;
      if tags[engine.way].valid then
        if class_of(data_flips(engine.way)) = UNCORRECTABLE then
          write_tag(engine.way, false, 0);
        else
          data[engine.way].flips := 0;
        end;
      end;
      undefine engine;
      engine.op := E_IDLE;
      return uses;
    end;

  case E_INVALIDATE:
    write_tag(engine.way, false, 0);
    undefine engine;
    engine.op := E_IDLE;
    return true;

  case E_INSTALL:
    if engine.phase = 0 then
      uses := true;
      write_tag(engine.way, false, 0);
    elsif engine.phase = 1 then
      uses := true;
    elsif engine.phase = 4 then
      uses := true;
      data[engine.way].value := fills[engine.fill].value;
      data[engine.way].flips := 0;
    elsif engine.phase = 5 then
      write_tag(engine.way, true, fills[engine.fill].line);
      fills[engine.fill].state := F_VISIBLE1;
      undefine engine;
      engine.op := E_IDLE;
      return true;
    end;

  case E_STORE:
    if engine.phase = 0 then
      uses := true;
      -- read of every tag, and data of the hit way
      tag_error := false;
      tag_bad := false;
      for w : way_t do
        flips := tag_flips(w);
        if flips > 0 & !tag_error then
          tag_error := true;
          tag_way := w;
          tag_bad := flips = 2;
        end;
      end;
      engine.hit := false;
      for w : way_t do
        if tags[w].valid & tags[w].line = engine.line then
          engine.hit := true;
          engine.way := w;
        end;
      end;
      if tag_error & (tag_bad | engine.retries < STORE_RETRIES | PLANTED_FAULT = 4) then
        engine.way := tag_way;
        if tag_bad then
          engine.ending := END_TAG_INVALIDATE;
        else
          engine.ending := END_TAG_SCRUB;
          if engine.retries < STORE_RETRIES then
            engine.retries := engine.retries + 1;
          end;
        end;
      elsif engine.hit & class_of(data_flips(engine.way)) = UNCORRECTABLE then
        engine.ending := END_DATA_INVALIDATE;
      elsif engine.hit then
        engine.ending := END_WRITE;
      else
        engine.ending := END_MEMORY_ONLY;
      end;
    elsif engine.phase = 3 then
      uses := true;
      for i : entry_t do
        if i < sb_count & sb[i].state = S_UPDATING then
          e := i;
        end;
      end;
      -- a tag repair reads again within the same operation
      switch engine.ending
      case END_TAG_SCRUB:
        tags[engine.way].flips := 0;
        engine.phase := 0;
        return uses;
      case END_TAG_INVALIDATE:
        write_tag(engine.way, false, 0);
        engine.phase := 0;
        return uses;
      case END_DATA_INVALIDATE:
        write_tag(engine.way, false, 0);
        sb[e].state := S_ISSUED;
      case END_WRITE:
        assert tags[engine.way].valid & tags[engine.way].line = engine.line
          "store row written between its read and write";
        data[engine.way].value := engine.value;
        data[engine.way].flips := 0;
        sb[e].state := S_ISSUED;
      case END_MEMORY_ONLY:
        sb[e].state := S_ISSUED;
      end;
      undefine engine;
      engine.op := E_IDLE;
      return uses;
    end;
  end;

  engine.phase := engine.phase + 1;
  return uses;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
ruleset start_fault : fault_t do
  startstate
  begin
    for w : way_t do
      undefine tags[w];
      tags[w].valid := false;
      tags[w].flips := 0;
      undefine data[w];
    end;
    plru := 0;
    fault := NO_FAULT;
    if STUCK_BITS then
      fault := start_fault;
    end;
    injected := 0;
    undefine queue;
    queue_count := 0;
    for s : slot_t do
      undefine loads[s];
      loads[s].state := L_FREE;
    end;
    undefine s2;
    s2.valid := false;
    undefine s3;
    s3.valid := false;
    undefine sb;
    sb_count := 0;
    for f : fill_t do
      undefine fills[f];
      fills[f].state := F_FREE;
    end;
    undefine ask;
    ask.kind := ASK_NONE;
    undefine engine;
    engine.op := E_IDLE;
    owed.maintenance := false;
    owed.install := false;
    owed.store := false;
    store_waited := 0;
    for l : line_t do
      memory[l] := 0;
      newest[l] := 0;
    end;
    issued := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- offer: 0 none, 1..LINES load of line offer-1, then stores
-- beat: fill buffer whose R beat arrives, FILL_BUFFERS for none
-- inject: 0 none, 1..WAYS flip in a tag, then flip in a data word
ruleset offer : offer_t do
ruleset beat : beat_t do
ruleset b : boolean do
ruleset inject : inject_t do
  rule "clock"
    (offer = 0 | (issued < REQUESTS & queue_count < QUEUE
                  & (offer <= LINES | STORE_REQUESTS)
                  & (offer > LINES | free_slot_exists())))
    & (beat = FILL_BUFFERS | fills[beat].state = F_BEAT)
    & (!b | issued_exists())
    & (inject = 0 | (injected < FLIPS
                     & (inject > WAYS | tags[inject - 1].flips < FLIPS)
                     & (inject <= WAYS | (tags[inject - WAYS - 1].valid
                                          & data[inject - WAYS - 1].flips < FLIPS))))
  ==>
  var old_fills : array [fill_t] of fill_r;
  var old_ask : ask_r;
  var engine_holds : boolean;
  var next_s2 : stage_r;
  var replay : boolean;
  var candidate : slot_t;
  var request : request_r;
  var e : entry_t;
  var f : fill_t;
  var found : boolean;
  begin
    old_fills := fills;
    old_ask := ask;

    -- S3
    if s3.valid then
      classify(old_fills);
    end;

    -- array engine
    if engine.op = E_IDLE then
      engine_start(old_ask);
    end;
    engine_holds := engine_step();

    -- S1: a replayed load first, then the queue head
    undefine next_s2;
    next_s2.valid := false;
    replay := false;
    for s : slot_t do
      if loads[s].state = L_REPLAY
         & (PLANTED_FAULT = 7 | !exists t : slot_t do
              loads[s].older[t] & loads[t].state = L_REPLAY end)
         & (!replay | PLANTED_FAULT != 7) then
        replay := true;
        candidate := s;
      end;
    end;
    if replay then
      if !engine_holds then
        for t : slot_t do
          if loads[candidate].older[t] & loads[t].state = L_REPLAY then
            loads[t].passed := 1;
          end;
        end;
        loads[candidate].state := L_PIPE;
        if PLANTED_FAULT = 2 then
          loads[candidate].seen := fill_for_line(loads[candidate].line);
        end;
        next_s2.valid := true;
        next_s2.slot := candidate;
        next_s2.view := read_arrays();
      end;
    elsif queue_count > 0 then
      request := queue[0];
      found := false;
      if !request.store & !engine_holds then
        found := true;
        candidate := request.slot;
        loads[candidate].state := L_PIPE;
        for i : entry_t do
          loads[candidate].wait[i] := i < sb_count & sb[i].line = request.line;
        end;
        if PLANTED_FAULT = 2 then
          loads[candidate].seen := fill_for_line(request.line);
        end;
        next_s2.valid := true;
        next_s2.slot := candidate;
        next_s2.view := read_arrays();
      elsif request.store & merge_target_exists(request.line) then
        found := true;
        for i : entry_t do
          if i < sb_count & sb[i].line = request.line then
            e := i;
          end;
        end;
        sb[e].value := request.value;
      elsif request.store & sb_count < STORE_ENTRIES then
        found := true;
        e := sb_count;
        sb_count := sb_count + 1;
        sb[e].state := S_PENDING;
        sb[e].line := request.line;
        sb[e].value := request.value;
        for s : slot_t do
          sb[e].wait_loads[s] := false;
        end;
        for g : fill_t do
          sb[e].wait_fills[g] := false;
        end;
      end;
      if found & request.store then
        for s : slot_t do
          if loads[s].state != L_FREE & loads[s].state != L_QUEUED
             & loads[s].line = request.line then
            sb[e].wait_loads[s] := true;
          end;
        end;
        for g : fill_t do
          if fills[g].state != F_FREE & fills[g].line = request.line then
            sb[e].wait_fills[g] := true;
          end;
        end;
      end;
      if found then
        for i : queue_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;
    s3 := s2;
    s2 := next_s2;

    -- fill buffers
    for g : fill_t do
      switch old_fills[g].state
      case F_AR:
        fills[g].state := F_BEAT;
      case F_VISIBLE1:
        fills[g].state := F_VISIBLE2;
      case F_VISIBLE2:
        for i : entry_t do
          if i < sb_count then
            sb[i].wait_fills[g] := false;
          end;
        end;
        undefine fills[g];
        fills[g].state := F_FREE;
      else
      end;
    end;
    if beat != FILL_BUFFERS then
      f := beat;
      fills[f].value := memory[fills[f].line];
      fills[f].state := F_INSTALL;
      for s : slot_t do
        if loads[s].state = L_FILL & loads[s].fill = f then
          respond(s, fills[f].value);
        end;
      end;
    end;

    -- B frees the oldest issued store
    if b then
      found := false;
      for i : entry_t do
        if !found & i < sb_count & sb[i].state = S_ISSUED then
          found := true;
          e := i;
        end;
      end;
      memory[sb[e].line] := sb[e].value;
      remove_entry(e);
    end;

    -- parked loads
    for s : slot_t do
      switch loads[s].state
      case L_WAIT_MASK:
        if !load_waiting(s) then
          loads[s].state := L_REPLAY;
        end;
      case L_WAIT_ENGINE:
        if maintenance_free(s) then
          loads[s].state := L_REPLAY;
        end;
      case L_WAIT_FILL:
        if fill_free_exists() & (PLANTED_FAULT = 5 | !older_wants(s, WANTS_FILL)) then
          loads[s].state := L_REPLAY;
        end;
      else
      end;
    end;

    -- core request
    if offer != 0 then
      undefine request;
      issued := issued + 1;
      if offer <= LINES then
        request.store := false;
        request.line := offer - 1;
        for s : slot_t do
          if loads[s].state = L_FREE then
            request.slot := s;
          end;
        end;
        undefine loads[request.slot];
        loads[request.slot].state := L_QUEUED;
        for t : slot_t do
          loads[request.slot].older[t] := t != request.slot & loads[t].state != L_FREE;
        end;
        loads[request.slot].line := request.line;
        loads[request.slot].expect := newest[request.line];
        loads[request.slot].scrubbed := false;
        loads[request.slot].wants := WANTS_NOTHING;
        loads[request.slot].passed := 0;
        for i : entry_t do
          loads[request.slot].wait[i] := false;
        end;
      else
        request.store := true;
        request.line := offer - LINES - 1;
        request.value := issued;
        newest[request.line] := issued;
      end;
      queue[queue_count] := request;
      queue_count := queue_count + 1;
    end;

    -- upsets in the arrays
    if inject != 0 then
      injected := injected + 1;
      -- a data flip is lost when the engine invalidated its way this cycle
      if inject <= WAYS then
        tags[inject - 1].flips := tags[inject - 1].flips + 1;
      elsif tags[inject - WAYS - 1].valid then
        data[inject - WAYS - 1].flips := data[inject - WAYS - 1].flips + 1;
      end;
    end;
  end;
end;
end;
end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "no line in two ways"
  forall a : way_t do forall b : way_t do
    a = b | !tags[a].valid | !tags[b].valid | tags[a].line != tags[b].line
  end end;

invariant "no two fill buffers for one line"
  forall a : fill_t do forall b : fill_t do
    a = b | fills[a].state = F_FREE | fills[b].state = F_FREE | fills[a].line != fills[b].line
  end end;

invariant "no lost store when idle"
  !quiescent()
  | ((forall l : line_t do memory[l] = newest[l] end)
     & forall w : way_t do !tags[w].valid | data[w].value = memory[tags[w].line] end);

invariant "no load served after a younger one"
  forall s : slot_t do loads[s].state = L_FREE | loads[s].passed = 0 end;

invariant "a store waits at most STORE_WAIT other engine operations"
  store_waited <= STORE_WAIT;

liveness "every request completes"
  quiescent();
