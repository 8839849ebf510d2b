-- ============================================================================
-- messages.m : store buffer, fill buffer and AXI message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
-- PLANTED_FAULT is 0 for the design. Other values plant one known-bad rule
-- so that the checker can be seen to catch it:
-- 1 merge into a waited-on entry, 2 no fill wait when a waited load
-- attaches, 3 AW/W sent at the store's array read instead of its write.
const
  PLANTED_FAULT  : 0;
  REQUESTS       : 5;
  LOAD_SLOTS     : 2;
  STORE_ENTRIES  : 3;
  FILL_BUFFERS   : 2;
  WAYS           : 2;
  WORDS          : 2;
  LINES          : 1;
  WORDS_PER_LINE : 2;
  WAY_MASKS      : 4;
  USE_UNCACHED   : true;
  USE_WINDOW     : true;
  USE_AXI_ERRORS : true;
  UNCACHED_ID    : FILL_BUFFERS;

type
  word_t    : 0..WORDS-1;
  line_t    : 0..LINES-1;
  offset_t  : 0..WORDS_PER_LINE-1;
  beats_t   : 0..WORDS_PER_LINE;
  seq_t     : 0..REQUESTS;
  slot_t    : 0..LOAD_SLOTS-1;
  entry_t   : 0..STORE_ENTRIES-1;
  depth_t   : 0..STORE_ENTRIES;
  fill_t    : 0..FILL_BUFFERS-1;
  read_id_t : 0..FILL_BUFFERS;
  way_t     : 0..WAYS-1;
  mask_t    : 0..WAY_MASKS-1;
  ways_t    : array [way_t] of boolean;
  class_t   : enum { CACHEABLE, UNCACHED, WINDOW };

  -- loads in flight, one slot per load id
  load_state_t : enum { L_FREE, L_WAIT, L_FILL, L_UNCACHED };
  load_r : record
    state  : load_state_t;
    class  : class_t;
    word   : word_t;
    expect : seq_t;
    wait   : array [entry_t] of boolean;
    fill   : fill_t;
  end;

  -- store buffer, index 0 oldest
  entry_state_t : enum { S_PENDING, S_UPDATING, S_ISSUED, S_DISABLING };
  entry_r : record
    state      : entry_state_t;
    class      : class_t;
    word       : word_t;
    value      : seq_t;
    disable    : ways_t;
    wait_loads : array [slot_t] of boolean;
    wait_fills : array [fill_t] of boolean;
  end;

  -- fill buffers
  fill_state_t : enum { F_FREE, F_AR, F_BEATS, F_INSTALL };
  fill_r : record
    state    : fill_state_t;
    line     : line_t;
    victim   : way_t;
    critical : offset_t;
    beats    : beats_t;
    data     : array [offset_t] of seq_t;
    arrived  : array [offset_t] of boolean;
    failed   : array [offset_t] of boolean;
  end;

  -- one set of the cache
  way_r : record
    valid : boolean;
    line  : line_t;
    data  : array [offset_t] of seq_t;
  end;

  engine_state_t : enum { E_IDLE, E_STORE, E_INSTALL };
  engine_r : record
    state : engine_state_t;
    word  : word_t;
    value : seq_t;
    hit   : boolean;
    way   : way_t;
    fill  : fill_t;
  end;

  -- AXI slave
  read_r : record
    busy  : boolean;
    class : class_t;
    word  : word_t;
    beats : beats_t;
  end;
  write_r : record
    class : class_t;
    word  : word_t;
    value : seq_t;
  end;

var
  issued        : seq_t;
  loads         : array [slot_t] of load_r;
  sb            : array [entry_t] of entry_r;
  sb_count      : depth_t;
  fills         : array [fill_t] of fill_r;
  cache         : array [way_t] of way_r;
  way_off       : ways_t;
  victim_block  : ways_t;
  engine        : engine_r;

  slave_reads   : array [read_id_t] of read_r;
  slave_writes  : array [entry_t] of write_r;
  write_count   : depth_t;
  b_count       : depth_t;
  memory        : array [word_t] of seq_t;
  device        : seq_t;

  -- ghost state
  newest        : array [word_t] of seq_t;
  newest_device : seq_t;
  newest_window : seq_t;
  window_writer : seq_t;
  device_stores : seq_t;
  device_writes : seq_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function line_of(word : word_t) : line_t;
begin
  return word / WORDS_PER_LINE;
end;

function offset_of(word : word_t) : offset_t;
begin
  return word % WORDS_PER_LINE;
end;

function mask_bit(mask : mask_t; way : way_t) : boolean;
var value : mask_t;
begin
  value := mask;
  for i := 1 to way do
    value := value / 2;
  end;
  return value % 2 = 1;
end;

function matches(class_a : class_t; word_a : word_t;
                 class_b : class_t; word_b : word_t) : boolean;
begin
  if class_a != class_b then
    return false;
  end;
  if class_a = CACHEABLE then
    return line_of(word_a) = line_of(word_b);
  end;
  return true;
end;

function all_off() : boolean;
begin
  return forall w : way_t do way_off[w] end;
end;

function hit_way_exists(word : word_t) : boolean;
begin
  return exists w : way_t do
    !way_off[w] & cache[w].valid & cache[w].line = line_of(word)
  end;
end;

function load_waiting(s : slot_t) : boolean;
begin
  return exists e : entry_t do loads[s].wait[e] end;
end;

function entry_waited(e : entry_t) : boolean;
begin
  return exists s : slot_t do loads[s].state != L_FREE & loads[s].wait[e] end;
end;

function entry_blocked(e : entry_t) : boolean;
begin
  return (exists s : slot_t do sb[e].wait_loads[s] end)
       | (exists f : fill_t do sb[e].wait_fills[f] end);
end;

-- oldest entry not yet issued
function head_exists() : boolean;
begin
  return exists e : entry_t do e < sb_count & sb[e].state != S_ISSUED end;
end;

function head() : entry_t;
begin
  for e : entry_t do
    if e < sb_count & sb[e].state != S_ISSUED then
      return e;
    end;
  end;
  error "no store buffer head";
end;

function fill_for_line(line : line_t) : boolean;
begin
  return exists f : fill_t do fills[f].state != F_FREE & fills[f].line = line end;
end;

function free_fill_exists() : boolean;
begin
  return exists f : fill_t do fills[f].state = F_FREE end;
end;

function free_fill() : fill_t;
begin
  for f : fill_t do
    if fills[f].state = F_FREE then
      return f;
    end;
  end;
  error "no free fill buffer";
end;

function targeted(way : way_t) : boolean;
begin
  return exists f : fill_t do fills[f].state != F_FREE & fills[f].victim = way end;
end;

function victim_allowed(way : way_t) : boolean;
begin
  if way_off[way] | victim_block[way] | targeted(way) then
    return false;
  end;
  if !cache[way].valid then
    return true;
  end;
  -- PLRU choice only when no invalid way is free
  return !exists w : way_t do
    !way_off[w] & !victim_block[w] & !targeted(w) & !cache[w].valid
  end;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do loads[s].state = L_FREE end;
end;

function uncached_busy() : boolean;
begin
  return exists s : slot_t do loads[s].state = L_UNCACHED end;
end;

function merge_target_exists(word : word_t) : boolean;
var found : boolean;
var target : entry_t;
begin
  found := false;
  for e : entry_t do
    if e < sb_count & sb[e].class = CACHEABLE & sb[e].word = word then
      found := true;
      target := e;
    end;
  end;
  if !found | sb[target].state != S_PENDING then
    return false;
  end;
  if PLANTED_FAULT = 1 then
    return true;
  end;
  return !entry_waited(target);
end;

function merge_target(word : word_t) : entry_t;
var target : entry_t;
begin
  for e : entry_t do
    if e < sb_count & sb[e].class = CACHEABLE & sb[e].word = word then
      target := e;
    end;
  end;
  return target;
end;

function quiescent() : boolean;
begin
  return issued = REQUESTS
       & sb_count = 0
       & write_count = 0
       & b_count = 0
       & engine.state = E_IDLE
       & (forall s : slot_t do loads[s].state = L_FREE end)
       & (forall f : fill_t do fills[f].state = F_FREE end)
       & (forall r : read_id_t do !slave_reads[r].busy end);
end;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------
procedure respond(s : slot_t; data : seq_t; bad : boolean);
begin
  if !bad then
    assert data = loads[s].expect "load returned other than the newest older store";
  end;
  for e : entry_t do
    if e < sb_count then
      sb[e].wait_loads[s] := false;
    end;
  end;
  undefine loads[s];
  loads[s].state := L_FREE;
end;

procedure remove_entry(e : entry_t);
begin
  for i : entry_t do
    if i >= e & i + 1 < sb_count then
      sb[i] := sb[i + 1];
      for s : slot_t do
        if loads[s].state != L_FREE then
          loads[s].wait[i] := loads[s].wait[i + 1];
        end;
      end;
    end;
  end;
  sb_count := sb_count - 1;
  undefine sb[sb_count];
  for s : slot_t do
    if loads[s].state != L_FREE then
      loads[s].wait[sb_count] := false;
    end;
  end;
end;

procedure attach(s : slot_t; f : fill_t);
var offset : offset_t;
begin
  loads[s].state := L_FILL;
  loads[s].fill := f;
  if PLANTED_FAULT != 2 then
    for e : entry_t do
      if e < sb_count & sb[e].wait_loads[s] then
        sb[e].wait_fills[f] := true;
      end;
    end;
  end;
  offset := offset_of(loads[s].word);
  if fills[f].arrived[offset] then
    respond(s, fills[f].data[offset], fills[f].failed[offset]);
  end;
end;

procedure free_fill_buffer(f : fill_t);
begin
  for e : entry_t do
    if e < sb_count then
      sb[e].wait_fills[f] := false;
    end;
  end;
  undefine fills[f];
  fills[f].state := F_FREE;
end;

procedure accept_load(class : class_t; word : word_t);
var slot : slot_t;
begin
  for s : slot_t do
    if loads[s].state = L_FREE then
      slot := s;
    end;
  end;
  loads[slot].state := L_WAIT;
  loads[slot].class := class;
  loads[slot].word := word;
  if class = CACHEABLE then
    loads[slot].expect := newest[word];
  elsif class = UNCACHED then
    loads[slot].expect := newest_device;
  else
    loads[slot].expect := newest_window;
  end;
  for e : entry_t do
    loads[slot].wait[e] := e < sb_count & matches(sb[e].class, sb[e].word, class, word);
  end;
  issued := issued + 1;
end;

procedure accept_store(class : class_t; word : word_t; mask : mask_t);
var value : seq_t;
var e : entry_t;
begin
  value := issued + 1;
  issued := issued + 1;
  if class = CACHEABLE then
    newest[word] := value;
  elsif class = UNCACHED then
    newest_device := value;
    device_stores := device_stores + 1;
  else
    newest_window := value;
  end;

  if class = CACHEABLE & merge_target_exists(word) then
    e := merge_target(word);
    sb[e].value := value;
  else
    e := sb_count;
    sb_count := sb_count + 1;
    sb[e].state := S_PENDING;
    sb[e].class := class;
    sb[e].word := word;
    sb[e].value := value;
    for w : way_t do
      sb[e].disable[w] := class = WINDOW & mask_bit(mask, w);
    end;
    for s : slot_t do
      sb[e].wait_loads[s] := false;
    end;
    for f : fill_t do
      sb[e].wait_fills[f] := false;
    end;
    for s : slot_t do
      if loads[s].state != L_FREE then
        loads[s].wait[e] := false;
      end;
    end;
  end;

  -- waits of the new store
  for s : slot_t do
    if loads[s].state != L_FREE & matches(loads[s].class, loads[s].word, class, word) then
      sb[e].wait_loads[s] := true;
    end;
  end;
  if class = CACHEABLE then
    for f : fill_t do
      if fills[f].state != F_FREE & fills[f].line = line_of(word) then
        sb[e].wait_fills[f] := true;
      end;
    end;
  end;
end;

procedure send_write(class : class_t; word : word_t; value : seq_t);
begin
  slave_writes[write_count].class := class;
  slave_writes[write_count].word := word;
  slave_writes[write_count].value := value;
  write_count := write_count + 1;
end;

procedure receive_beat(id : read_id_t; data : seq_t; bad : boolean; last : boolean);
var offset : offset_t;
begin
  if id = UNCACHED_ID then
    assert uncached_busy() "R beat with the uncached id and no uncached load";
    assert last "uncached read with more than one beat";
    for s : slot_t do
      if loads[s].state = L_UNCACHED then
        respond(s, data, bad);
      end;
    end;
    return;
  end;

  assert fills[id].state = F_BEATS "R beat for a fill buffer that is not waiting";
  offset := (fills[id].critical + fills[id].beats) % WORDS_PER_LINE;
  fills[id].data[offset] := data;
  fills[id].arrived[offset] := true;
  fills[id].failed[offset] := bad;
  fills[id].beats := fills[id].beats + 1;
  assert last = (fills[id].beats = WORDS_PER_LINE) "RLAST out of place";

  for s : slot_t do
    if loads[s].state = L_FILL & loads[s].fill = id & offset_of(loads[s].word) = offset then
      respond(s, data, bad);
    end;
  end;

  if last then
    assert !exists s : slot_t do loads[s].state = L_FILL & loads[s].fill = id end
      "load left on a complete fill buffer";
    if exists o : offset_t do fills[id].failed[o] end then
      free_fill_buffer(id);
    else
      fills[id].state := F_INSTALL;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  issued := 0;
  for s : slot_t do
    undefine loads[s];
    loads[s].state := L_FREE;
  end;
  undefine sb;
  sb_count := 0;
  for f : fill_t do
    undefine fills[f];
    fills[f].state := F_FREE;
  end;
  for w : way_t do
    undefine cache[w];
    cache[w].valid := false;
    way_off[w] := false;
    victim_block[w] := false;
  end;
  undefine engine;
  engine.state := E_IDLE;
  for r : read_id_t do
    undefine slave_reads[r];
    slave_reads[r].busy := false;
  end;
  undefine slave_writes;
  write_count := 0;
  b_count := 0;
  for w : word_t do
    memory[w] := 0;
    newest[w] := 0;
  end;
  device := 0;
  newest_device := 0;
  newest_window := 0;
  window_writer := 0;
  device_stores := 0;
  device_writes := 0;
end;

-- ----------------------------------------------------------------------------
-- Core requests
-- ----------------------------------------------------------------------------
ruleset word : word_t do
  rule "core load"
    issued < REQUESTS & free_slot_exists()
  ==>
  begin
    accept_load(CACHEABLE, word);
  end;

  rule "core store"
    issued < REQUESTS & (sb_count < STORE_ENTRIES | merge_target_exists(word))
  ==>
  begin
    accept_store(CACHEABLE, word, 0);
  end;
end;

rule "core uncached load"
  USE_UNCACHED & issued < REQUESTS & free_slot_exists()
==>
begin
  accept_load(UNCACHED, 0);
end;

rule "core uncached store"
  USE_UNCACHED & issued < REQUESTS & sb_count < STORE_ENTRIES
==>
begin
  accept_store(UNCACHED, 0, 0);
end;

rule "core window load"
  USE_WINDOW & issued < REQUESTS & free_slot_exists()
==>
begin
  accept_load(WINDOW, 0);
end;

ruleset mask : mask_t do
  rule "core window store"
    USE_WINDOW & issued < REQUESTS & sb_count < STORE_ENTRIES
  ==>
  begin
    accept_store(WINDOW, 0, mask);
  end;
end;

-- ----------------------------------------------------------------------------
-- Load lookup (wait mask clear)
-- ----------------------------------------------------------------------------
ruleset s : slot_t do
  rule "window load reads register"
    loads[s].state = L_WAIT & loads[s].class = WINDOW & !load_waiting(s)
  ==>
  begin
    respond(s, window_writer, false);
  end;

  rule "load goes uncached"
    loads[s].state = L_WAIT & !load_waiting(s) & !uncached_busy()
    & (loads[s].class = UNCACHED | (loads[s].class = CACHEABLE & all_off()))
  ==>
  var id : read_id_t;
  begin
    id := UNCACHED_ID;
    assert !slave_reads[id].busy "uncached read id reused";
    loads[s].state := L_UNCACHED;
    slave_reads[id].busy := true;
    slave_reads[id].class := loads[s].class;
    slave_reads[id].word := loads[s].word;
    slave_reads[id].beats := 1;
  end;

  rule "load hits"
    loads[s].state = L_WAIT & loads[s].class = CACHEABLE & !load_waiting(s)
    & !all_off() & hit_way_exists(loads[s].word)
  ==>
  var data : seq_t;
  begin
    for w : way_t do
      if !way_off[w] & cache[w].valid & cache[w].line = line_of(loads[s].word) then
        data := cache[w].data[offset_of(loads[s].word)];
      end;
    end;
    respond(s, data, false);
  end;

  ruleset f : fill_t do
    rule "load attaches to fill"
      loads[s].state = L_WAIT & loads[s].class = CACHEABLE & !load_waiting(s)
      & !all_off() & !hit_way_exists(loads[s].word)
      & fills[f].state != F_FREE & fills[f].line = line_of(loads[s].word)
    ==>
    begin
      attach(s, f);
    end;
  end;

  ruleset v : way_t do
    rule "load allocates fill"
      loads[s].state = L_WAIT & loads[s].class = CACHEABLE & !load_waiting(s)
      & !all_off() & !hit_way_exists(loads[s].word)
      & !fill_for_line(line_of(loads[s].word))
      & free_fill_exists() & victim_allowed(v)
    ==>
    var f : fill_t;
    begin
      f := free_fill();
      fills[f].state := F_AR;
      fills[f].line := line_of(loads[s].word);
      fills[f].victim := v;
      fills[f].critical := offset_of(loads[s].word);
      fills[f].beats := 0;
      for o : offset_t do
        fills[f].arrived[o] := false;
        fills[f].failed[o] := false;
      end;
      attach(s, f);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fill buffers
-- ----------------------------------------------------------------------------
ruleset f : fill_t do
  rule "fill sends AR"
    fills[f].state = F_AR
  ==>
  begin
    assert !slave_reads[f].busy "fill read id reused";
    slave_reads[f].busy := true;
    slave_reads[f].class := CACHEABLE;
    slave_reads[f].word := fills[f].line * WORDS_PER_LINE + fills[f].critical;
    slave_reads[f].beats := WORDS_PER_LINE;
    fills[f].state := F_BEATS;
  end;

  rule "install invalidates victim"
    fills[f].state = F_INSTALL & engine.state = E_IDLE
  ==>
  begin
    undefine cache[fills[f].victim];
    cache[fills[f].victim].valid := false;
    engine.state := E_INSTALL;
    engine.fill := f;
  end;
end;

rule "install writes line"
  engine.state = E_INSTALL
==>
var f : fill_t;
var v : way_t;
begin
  f := engine.fill;
  v := fills[f].victim;
  assert !cache[v].valid "victim row written during the install";
  cache[v].valid := true;
  cache[v].line := fills[f].line;
  for o : offset_t do
    cache[v].data[o] := fills[f].data[o];
  end;
  free_fill_buffer(f);
  undefine engine;
  engine.state := E_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Store buffer drain
-- ----------------------------------------------------------------------------
rule "store update reads"
  head_exists() & sb[head()].state = S_PENDING & sb[head()].class = CACHEABLE
  & !entry_blocked(head()) & engine.state = E_IDLE
==>
var e : entry_t;
begin
  e := head();
  engine.state := E_STORE;
  engine.word := sb[e].word;
  engine.value := sb[e].value;
  engine.hit := hit_way_exists(sb[e].word);
  for w : way_t do
    if !way_off[w] & cache[w].valid & cache[w].line = line_of(sb[e].word) then
      engine.way := w;
    end;
  end;
  if PLANTED_FAULT = 3 then
    sb[e].state := S_ISSUED;
    send_write(CACHEABLE, sb[e].word, sb[e].value);
  else
    sb[e].state := S_UPDATING;
  end;
end;

rule "store update writes"
  engine.state = E_STORE
==>
begin
  if engine.hit then
    assert cache[engine.way].valid & cache[engine.way].line = line_of(engine.word)
      "store row written between its read and write";
    cache[engine.way].data[offset_of(engine.word)] := engine.value;
  end;
  if PLANTED_FAULT != 3 then
    for e : entry_t do
      if e < sb_count & sb[e].state = S_UPDATING then
        sb[e].state := S_ISSUED;
        send_write(CACHEABLE, sb[e].word, sb[e].value);
      end;
    end;
  end;
  undefine engine;
  engine.state := E_IDLE;
end;

rule "uncached store issues"
  head_exists() & sb[head()].state = S_PENDING & sb[head()].class = UNCACHED
  & !entry_blocked(head())
==>
var e : entry_t;
begin
  e := head();
  sb[e].state := S_ISSUED;
  send_write(UNCACHED, 0, sb[e].value);
end;

rule "window store takes effect"
  head_exists() & sb[head()].state = S_PENDING & sb[head()].class = WINDOW
  & !entry_blocked(head())
==>
var e : entry_t;
begin
  e := head();
  if exists w : way_t do sb[e].disable[w] & !way_off[w] end then
    sb[e].state := S_DISABLING;
    for w : way_t do
      if sb[e].disable[w] & !way_off[w] then
        victim_block[w] := true;
      end;
    end;
  else
    way_off := sb[e].disable;
    window_writer := sb[e].value;
    remove_entry(e);
  end;
end;

rule "way-off walk"
  head_exists() & sb[head()].state = S_DISABLING & engine.state = E_IDLE
  & !exists w : way_t do victim_block[w] & targeted(w) end
==>
var e : entry_t;
begin
  e := head();
  for w : way_t do
    if victim_block[w] then
      undefine cache[w];
      cache[w].valid := false;
      victim_block[w] := false;
    end;
  end;
  way_off := sb[e].disable;
  window_writer := sb[e].value;
  remove_entry(e);
end;

rule "B frees oldest write"
  b_count > 0
==>
var found : boolean;
var oldest : entry_t;
begin
  b_count := b_count - 1;
  found := false;
  for e : entry_t do
    if !found & e < sb_count & sb[e].state = S_ISSUED then
      found := true;
      oldest := e;
    end;
  end;
  assert found "B with no write outstanding";
  remove_entry(oldest);
end;

-- ----------------------------------------------------------------------------
-- AXI slave and memory
-- ----------------------------------------------------------------------------
ruleset id : read_id_t do
  ruleset bad : boolean do
    rule "slave sends R beat"
      slave_reads[id].busy & (!bad | USE_AXI_ERRORS)
    ==>
    var word : word_t;
    var sent : beats_t;
    var data : seq_t;
    var last : boolean;
    begin
      sent := (id = UNCACHED_ID) ? 0 : WORDS_PER_LINE - slave_reads[id].beats;
      word := slave_reads[id].word;
      if id != UNCACHED_ID then
        word := line_of(word) * WORDS_PER_LINE + (offset_of(word) + sent) % WORDS_PER_LINE;
      end;
      if slave_reads[id].class = UNCACHED then
        data := device;
      else
        data := memory[word];
      end;
      if bad then
        data := 0;
      end;
      slave_reads[id].beats := slave_reads[id].beats - 1;
      last := slave_reads[id].beats = 0;
      if last then
        undefine slave_reads[id];
        slave_reads[id].busy := false;
      end;
      receive_beat(id, data, bad, last);
    end;
  end;
end;

rule "slave applies write"
  write_count > 0
==>
begin
  if slave_writes[0].class = UNCACHED then
    device := slave_writes[0].value;
    device_writes := device_writes + 1;
  else
    memory[slave_writes[0].word] := slave_writes[0].value;
  end;
  for i : entry_t do
    if i + 1 < write_count then
      slave_writes[i] := slave_writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine slave_writes[write_count];
  b_count := b_count + 1;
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
    a = b | !cache[a].valid | !cache[b].valid | cache[a].line != cache[b].line
  end end;

invariant "no two fill buffers for one line"
  forall a : fill_t do forall b : fill_t do
    a = b | fills[a].state = F_FREE | fills[b].state = F_FREE | fills[a].line != fills[b].line
  end end;

invariant "no valid line in a disabled way"
  forall w : way_t do !way_off[w] | !cache[w].valid end;

invariant "memory holds the newest stores when idle"
  !quiescent()
  | ((forall w : word_t do memory[w] = newest[w] end)
     & device = newest_device
     & window_writer = newest_window
     & device_writes = device_stores);

invariant "cached lines equal memory when idle"
  !quiescent()
  | forall w : way_t do
      !cache[w].valid
      | forall o : offset_t do
          cache[w].data[o] = memory[cache[w].line * WORDS_PER_LINE + o]
        end
    end;

liveness "every request completes"
  quiescent();
