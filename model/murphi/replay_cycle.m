-- ============================================================================
-- replay_cycle.m : partition core ports, mirror and replay, per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  PORTS    : 2;
  SLOTS    : 2;
  WORDS    : 4;
  SRAMS    : 2;
  ROWS     : 2;
  VERSIONS : 2;
  CREDITS  : 2;

type
  port_t    : scalarset(PORTS);
  slot_t    : scalarset(SLOTS);
  index_t   : 0..SLOTS-1;
  word_t    : 0..WORDS-1;
  pointer_t : 0..WORDS;
  sram_t    : 0..SRAMS-1;
  row_t     : 0..ROWS-1;
  version_t : 0..VERSIONS-1;
  mode_t    : enum { STREAM, REPLAY };

  -- data is the version tag of the block that wrote the word
  word_bus_t : record
    valid   : boolean;
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    mask    : array[port_t] of boolean;
    data    : version_t;
  end;

  lane_t : record
    valid   : boolean;
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    mask    : array[port_t] of boolean;
    data    : version_t;
  end;

  lag_t : record
    valid   : boolean;
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    data    : version_t;
  end;

  expected_t : record
    slot    : slot_t;
    version : version_t;
  end;

  port_state_t : record
    enable   : boolean;
    credit   : 0..CREDITS;
    mode     : mode_t;
    lag      : lag_t;
    owe      : array[slot_t] of boolean;
    ptr_slot : slot_t;
    ptr_word : pointer_t;
    expected : array[index_t] of expected_t;
    count    : 0..SLOTS;
    next     : word_t;
  end;

  tracker_t : record
    version      : version_t;
    received     : 0..WORDS;
    have_last    : boolean;
    last_version : version_t;
  end;

-- ---------------------------------------------------------------- state
var
  bc          : word_bus_t;
  lane        : lane_t;
  mirror      : array[sram_t] of array[slot_t] of array[row_t] of version_t;
  tracker     : array[slot_t] of tracker_t;
  order       : array[index_t] of slot_t;
  order_count : 0..SLOTS;
  ports       : array[port_t] of port_state_t;
  root_slot   : slot_t;
  root_word   : pointer_t;
  root_mask   : array[port_t] of boolean;
  root_version : array[slot_t] of version_t;

-- ---------------------------------------------------------------- helpers
function position(s : slot_t) : index_t;
var
  result : index_t;
begin
  result := 0;
  for i : index_t do
    if i < order_count & order[i] = s then
      result := i;
    end;
  end;
  return result;
end;

function drained(s : slot_t) : boolean;
begin
  return tracker[s].have_last & forall p : port_t do !ports[p].owe[s] end;
end;

-- first owed block after the pointer block, in block order
function has_next_block(p : port_t) : boolean;
begin
  return exists s : slot_t do
    ports[p].owe[s] & position(s) > position(ports[p].ptr_slot)
  end;
end;

-- the pointer has caught up with the words written so far
function at_frontier(p : port_t) : boolean;
begin
  if ports[p].ptr_word = WORDS then
    return !has_next_block(p);
  else
    return tracker[ports[p].ptr_slot].received <= ports[p].ptr_word;
  end;
end;

function wants_read(p : port_t) : boolean;
begin
  return ports[p].enable & ports[p].mode = REPLAY & !ports[p].lag.valid
    & ports[p].ptr_word != WORDS & !at_frontier(p);
end;

procedure clear_bus(var b : word_bus_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_lane();
begin
  undefine lane;
  lane.valid := false;
end;

procedure clear_lag(p : port_t);
begin
  undefine ports[p].lag;
  ports[p].lag.valid := false;
end;

procedure clear_pointer(p : port_t);
begin
  undefine ports[p].ptr_slot;
  undefine ports[p].ptr_word;
end;

procedure clear_port(p : port_t);
begin
  ports[p].mode := STREAM;
  clear_lag(p);
  for s : slot_t do
    ports[p].owe[s] := false;
  end;
  clear_pointer(p);
  undefine ports[p].expected;
  ports[p].count := 0;
  ports[p].next := 0;
end;

-- ---------------------------------------------------------------- core side
procedure deliver(p : port_t; s : slot_t; v : version_t; w : word_t; d : version_t);
begin
  if ports[p].credit = 0 then
    error "write without credit";
  end;
  if ports[p].count = 0 then
    error "core received a word it was not owed";
  end;
  if ports[p].expected[0].slot != s | ports[p].expected[0].version != v
     | ports[p].next != w then
    error "core received a word out of order";
  end;
  if d != v then
    error "core received data of another version";
  end;
  ports[p].credit := ports[p].credit - 1;
  if w = WORDS-1 then
    ports[p].owe[s] := false;
    for i : index_t do
      if i + 1 < ports[p].count then
        ports[p].expected[i] := ports[p].expected[i+1];
      end;
    end;
    undefine ports[p].expected[ports[p].count-1];
    ports[p].count := ports[p].count - 1;
    ports[p].next := 0;
  else
    ports[p].next := w + 1;
  end;
end;

-- ---------------------------------------------------------------- one port
procedure next_block(p : port_t);
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if !found & ports[p].owe[s] & position(s) > position(ports[p].ptr_slot) then
      found := true;
      ports[p].ptr_slot := s;
      ports[p].ptr_word := 0;
    end;
  end;
  if !found then
    ports[p].ptr_word := WORDS;
  end;
end;

procedure port_cycle(p : port_t);
var
  took     : boolean;
  starting : boolean;
  owned    : boolean;
begin
  took := false;
  starting := bc.valid & bc.word = 0 & bc.mask[p];
  owned := bc.valid & (ports[p].owe[bc.slot] | starting);
  if starting then
    if ports[p].count = SLOTS then
      error "expected list overflow";
    end;
    ports[p].expected[ports[p].count].slot := bc.slot;
    ports[p].expected[ports[p].count].version := bc.version;
    ports[p].count := ports[p].count + 1;
  end;

  -- replay word
  if lane.valid & lane.mask[p] then
    if ports[p].mode != REPLAY then
      error "replay word for a port in stream mode";
    end;
    deliver(p, lane.slot, lane.version, lane.word, lane.data);
    took := true;
  end;

  -- lag head
  if !took & ports[p].lag.valid & ports[p].credit > 0 then
    deliver(p, ports[p].lag.slot, ports[p].lag.version, ports[p].lag.word,
            ports[p].lag.data);
    clear_lag(p);
    took := true;
  end;

  -- broadcast word
  if ports[p].mode = STREAM then
    if owned then
      if !took & !ports[p].lag.valid & ports[p].credit > 0 then
        deliver(p, bc.slot, bc.version, bc.word, bc.data);
      elsif !ports[p].lag.valid then
        ports[p].lag.valid := true;
        ports[p].lag.slot := bc.slot;
        ports[p].lag.version := bc.version;
        ports[p].lag.word := bc.word;
        ports[p].lag.data := bc.data;
      else
        ports[p].mode := REPLAY;
        ports[p].ptr_slot := bc.slot;
        ports[p].ptr_word := bc.word;
      end;
    end;
  else
    if owned & ((ports[p].ptr_word != WORDS & ports[p].ptr_slot = bc.slot
                 & ports[p].ptr_word = bc.word)
                | (ports[p].ptr_word = WORDS & at_frontier(p) & bc.word = 0)) then
      -- rejoin on the word being written now
      if ports[p].lag.valid then
        error "rejoin with a full lag buffer";
      end;
      if !took & ports[p].credit > 0 then
        deliver(p, bc.slot, bc.version, bc.word, bc.data);
      else
        ports[p].lag.valid := true;
        ports[p].lag.slot := bc.slot;
        ports[p].lag.version := bc.version;
        ports[p].lag.word := bc.word;
        ports[p].lag.data := bc.data;
      end;
      ports[p].mode := STREAM;
      clear_pointer(p);
    elsif owned & at_frontier(p) then
      error "live word ahead of the replay pointer";
    elsif at_frontier(p) & !ports[p].lag.valid then
      -- rejoin at an idle cycle or a block excluding the port
      ports[p].mode := STREAM;
      clear_pointer(p);
    elsif ports[p].ptr_word = WORDS then
      -- a block that started as the pointer left its last word
      next_block(p);
    end;
  end;

  -- block start, seen by the pointer logic from the next cycle
  if starting then
    if ports[p].owe[bc.slot] then
      error "block start on a slot the port still owes";
    end;
    ports[p].owe[bc.slot] := true;
  end;
end;

-- ---------------------------------------------------------------- one cycle
procedure advance_pointer(p : port_t);
begin
  if ports[p].ptr_word = WORDS-1 then
    next_block(p);
  else
    ports[p].ptr_word := ports[p].ptr_word + 1;
  end;
end;

procedure clock(n : word_bus_t);
var
  found     : boolean;
  best_slot : slot_t;
  best_word : word_t;
  key       : 0..SLOTS*WORDS;
  best_key  : 0..SLOTS*WORDS;
  next_lane : lane_t;
  credit_left : 0..CREDITS;
  s         : slot_t;
  moved     : boolean;
begin
  -- replay scheduler: oldest wanted word on an SRAM not being written
  found := false;
  best_key := SLOTS*WORDS;
  for p : port_t do
    credit_left := ports[p].credit;
    if lane.valid & lane.mask[p] & credit_left > 0 then
      credit_left := credit_left - 1;
    end;
    if wants_read(p) & credit_left > 0
       & !(bc.valid & bc.word % SRAMS = ports[p].ptr_word % SRAMS) then
      key := position(ports[p].ptr_slot) * WORDS + ports[p].ptr_word;
      if key < best_key then
        found := true;
        best_key := key;
        best_slot := ports[p].ptr_slot;
        best_word := ports[p].ptr_word;
      end;
    end;
  end;
  undefine next_lane;
  next_lane.valid := false;
  if found then
    if bc.valid & bc.word % SRAMS = best_word % SRAMS then
      error "mirror read on the SRAM being written";
    end;
    if isundefined(mirror[best_word % SRAMS][best_slot][best_word / SRAMS]) then
      error "mirror read before its write";
    end;
    next_lane.valid := true;
    next_lane.slot := best_slot;
    next_lane.version := tracker[best_slot].version;
    next_lane.word := best_word;
    next_lane.data := mirror[best_word % SRAMS][best_slot][best_word / SRAMS];
    for p : port_t do
      credit_left := ports[p].credit;
      if lane.valid & lane.mask[p] & credit_left > 0 then
        credit_left := credit_left - 1;
      end;
      next_lane.mask[p] := wants_read(p) & credit_left > 0
        & ports[p].ptr_slot = best_slot & ports[p].ptr_word = best_word;
    end;
  end;

  -- ports
  for p : port_t do
    if ports[p].enable then
      port_cycle(p);
    end;
  end;
  if found then
    for p : port_t do
      if next_lane.mask[p] then
        advance_pointer(p);
      end;
    end;
  end;

  -- mirror write and slot tracker
  if bc.valid then
    s := bc.slot;
    mirror[bc.word % SRAMS][s][bc.word / SRAMS] := bc.data;
    if bc.word = 0 then
      tracker[s].version := bc.version;
      tracker[s].received := 0;
      -- the slot moves to the tail of the block order list
      moved := false;
      for i : index_t do
        if i < order_count & order[i] = s then
          moved := true;
        end;
        if moved & i + 1 < order_count then
          order[i] := order[i+1];
        end;
      end;
      if moved then
        undefine order[order_count-1];
        order_count := order_count - 1;
      end;
      order[order_count] := s;
      order_count := order_count + 1;
    end;
    tracker[s].received := tracker[s].received + 1;
    if bc.word = WORDS-1 then
      tracker[s].have_last := true;
      tracker[s].last_version := bc.version;
    end;
  end;

  lane := next_lane;
  bc := n;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  clear_bus(bc);
  clear_lane();
  undefine mirror;
  for s : slot_t do
    undefine tracker[s].version;
    tracker[s].received := 0;
    tracker[s].have_last := false;
    undefine tracker[s].last_version;
  end;
  undefine order;
  order_count := 0;
  for p : port_t do
    ports[p].enable := true;
    ports[p].credit := CREDITS;
    clear_port(p);
  end;
  undefine root_slot;
  undefine root_mask;
  root_word := WORDS;
  undefine root_version;
end;

-- ---------------------------------------------------------------- root side
rule "cycle idle"
  true
==>
var
  n : word_bus_t;
begin
  clear_bus(n);
  clock(n);
end;

rule "cycle next word"
  root_word < WORDS
==>
var
  n : word_bus_t;
begin
  n.valid := true;
  n.slot := root_slot;
  n.version := root_version[root_slot];
  n.word := root_word;
  for p : port_t do
    n.mask[p] := root_mask[p];
  end;
  n.data := root_version[root_slot];
  if root_word = WORDS-1 then
    root_word := WORDS;
    undefine root_slot;
    undefine root_mask;
  else
    root_word := root_word + 1;
  end;
  clock(n);
end;

-- a slot is reused only once this partition reports it drained
ruleset s : slot_t; q : port_t; all : boolean do
  rule "cycle block start"
    root_word = WORDS
    & (isundefined(root_version[s])
       | (drained(s) & tracker[s].last_version = root_version[s]))
  ==>
  var
    n : word_bus_t;
  begin
    if isundefined(root_version[s]) then
      root_version[s] := 0;
    else
      root_version[s] := (root_version[s] + 1) % VERSIONS;
    end;
    n.valid := true;
    n.slot := s;
    n.version := root_version[s];
    n.word := 0;
    for p : port_t do
      n.mask[p] := all | p = q;
    end;
    n.data := root_version[s];
    root_slot := s;
    root_mask := n.mask;
    root_word := 1;
    clock(n);
  end;
end;

-- ---------------------------------------------------------------- core side
ruleset p : port_t do
  rule "credit pulse"
    ports[p].credit < CREDITS
  ==>
  begin
    ports[p].credit := ports[p].credit + 1;
  end;
end;

ruleset p : port_t do
  rule "enable clear"
    ports[p].enable
  ==>
  begin
    ports[p].enable := false;
    clear_port(p);
    if lane.valid then
      lane.mask[p] := false;
      if forall q : port_t do !lane.mask[q] end then
        clear_lane();
      end;
    end;
  end;
end;

ruleset p : port_t do
  rule "enable set"
    !ports[p].enable
  ==>
  begin
    ports[p].enable := true;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "replay pointer only in replay"
  forall p : port_t do
    ports[p].mode = REPLAY | isundefined(ports[p].ptr_word)
  end;

invariant "owed slots are not rewritten"
  forall p : port_t do
    forall i : index_t do
      i >= ports[p].count
      | tracker[ports[p].expected[i].slot].version = ports[p].expected[i].version
    end
  end;

liveness "everything drains"
  root_word = WORDS & !bc.valid & !lane.valid
  & forall p : port_t do
      ports[p].count = 0 & !ports[p].lag.valid & ports[p].mode = STREAM
    end;
