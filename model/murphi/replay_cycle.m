-- ============================================================================
-- replay_cycle.m : partition core ports, mirror and replay, per cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  PORTS     : 2;
  SLOTS     : 2;
  WORDS     : 4;
  SRAMS     : 2;
  ROWS      : 2;
  VERSIONS  : 2;
  CREDITS   : 2;
  LAG_DEPTH : 2;

type
  port_t    : scalarset(PORTS);
  slot_t    : scalarset(SLOTS);
  index_t   : 0..SLOTS-1;
  entry_t   : 0..LAG_DEPTH-1;
  word_t    : 0..WORDS-1;
  pointer_t : 0..WORDS;
  sram_t    : 0..SRAMS-1;
  row_t     : 0..ROWS-1;
  version_t : 0..VERSIONS-1;

  -- data is the version tag of the block that wrote the word
  word_bus_t : record
    valid   : boolean;
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    mask    : array[port_t] of boolean;
    data    : version_t;
  end;

  -- read register, SRAM output and lane register of the replay path
  stage_t : record
    valid   : boolean;
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    mask    : array[port_t] of boolean;
    data    : version_t;
  end;

  lag_entry_t : record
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
    enable    : boolean;
    credit    : 0..CREDITS;
    replay    : boolean;
    active    : boolean;
    lag       : array[entry_t] of lag_entry_t;
    lag_count : 0..LAG_DEPTH;
    owe       : array[slot_t] of boolean;
    ptr_slot  : slot_t;
    ptr_word  : pointer_t;
    out_last  : boolean;
    out_slot  : slot_t;
    expected  : array[index_t] of expected_t;
    count     : 0..SLOTS;
    next      : word_t;
  end;

  tracker_t : record
    version      : version_t;
    received     : 0..WORDS;
    have_last    : boolean;
    last_version : version_t;
  end;

-- ---------------------------------------------------------------- state
var
  bc           : word_bus_t;
  read         : stage_t;
  pending      : stage_t;
  lane         : stage_t;
  mirror       : array[sram_t] of array[slot_t] of array[row_t] of version_t;
  tracker      : array[slot_t] of tracker_t;
  order        : array[index_t] of slot_t;
  order_count  : 0..SLOTS;
  ports        : array[port_t] of port_state_t;
  root_slot    : slot_t;
  root_word    : pointer_t;
  root_mask    : array[port_t] of boolean;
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

-- the pointer word has been written at an earlier edge
function available(p : port_t) : boolean;
begin
  return ports[p].ptr_word != WORDS
    & tracker[ports[p].ptr_slot].received > ports[p].ptr_word;
end;

function in_stage(stage : stage_t; p : port_t) : boolean;
begin
  return stage.valid & stage.mask[p];
end;

function reads_out(p : port_t) : 0..3;
var
  result : 0..3;
begin
  result := 0;
  if in_stage(read, p) then result := result + 1; end;
  if in_stage(pending, p) then result := result + 1; end;
  if in_stage(lane, p) then result := result + 1; end;
  return result;
end;

procedure clear_bus(var b : word_bus_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure drop_from_stage(var stage : stage_t; p : port_t);
begin
  if stage.valid then
    stage.mask[p] := false;
    if forall q : port_t do !stage.mask[q] end then
      clear_stage(stage);
    end;
  end;
end;

procedure clear_pointer(p : port_t);
begin
  undefine ports[p].ptr_slot;
  undefine ports[p].ptr_word;
end;

procedure clear_port(p : port_t);
begin
  ports[p].replay := false;
  ports[p].active := false;
  undefine ports[p].lag;
  ports[p].lag_count := 0;
  for s : slot_t do
    ports[p].owe[s] := false;
  end;
  clear_pointer(p);
  ports[p].out_last := false;
  undefine ports[p].out_slot;
  undefine ports[p].expected;
  ports[p].count := 0;
  ports[p].next := 0;
end;

-- ---------------------------------------------------------------- core side
-- Checks are made where a word enters the output register.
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
    for i : index_t do
      if i + 1 < ports[p].count then
        ports[p].expected[i] := ports[p].expected[i+1];
      end;
    end;
    undefine ports[p].expected[ports[p].count-1];
    ports[p].count := ports[p].count - 1;
    ports[p].next := 0;
    ports[p].out_last := true;
    ports[p].out_slot := s;
  else
    ports[p].next := w + 1;
  end;
end;

procedure pop_lag(p : port_t);
begin
  for e : entry_t do
    if e + 1 < ports[p].lag_count then
      ports[p].lag[e] := ports[p].lag[e+1];
    end;
  end;
  undefine ports[p].lag[ports[p].lag_count-1];
  ports[p].lag_count := ports[p].lag_count - 1;
end;

procedure push_lag(p : port_t);
var
  e : entry_t;
begin
  e := ports[p].lag_count;
  ports[p].lag[e].slot := bc.slot;
  ports[p].lag[e].version := bc.version;
  ports[p].lag[e].word := bc.word;
  ports[p].lag[e].data := bc.data;
  ports[p].lag_count := ports[p].lag_count + 1;
end;

-- ---------------------------------------------------------------- one cycle
procedure clock(n : word_bus_t);
var
  starting  : array[port_t] of boolean;
  take      : array[port_t] of boolean;
  request   : array[port_t] of boolean;
  rejoin    : array[port_t] of boolean;
  grant     : array[port_t] of boolean;
  key       : array[port_t] of 0..SLOTS*WORDS;
  best_key  : 0..SLOTS*WORDS;
  found     : boolean;
  issue     : stage_t;
  at_ptr    : boolean;
  caught_up : boolean;
  waiting   : boolean;
  follow    : boolean;
  lane_take : boolean;
  pop       : boolean;
  live      : boolean;
  push      : boolean;
  overflow  : boolean;
  last_seen : boolean;
  last_slot : slot_t;
  next_found : boolean;
  next_slot : slot_t;
  s         : slot_t;
  moved     : boolean;
begin
  -- scheduler requests and rejoins, all from registered state
  for p : port_t do
    starting[p] := ports[p].enable & bc.valid & bc.word = 0 & bc.mask[p];
    take[p] := ports[p].enable & bc.valid & bc.mask[p]
               & (bc.word = 0 | ports[p].owe[bc.slot]);
    request[p] := false;
    rejoin[p] := false;
    key[p] := 0;
    if ports[p].enable & ports[p].active then
      -- the SRAM written in the next cycle holds the station word
      request[p] := ports[p].lag_count = 0 & ports[p].credit > reads_out(p)
                    & available(p)
                    & !(bc.valid & bc.word % SRAMS = ports[p].ptr_word % SRAMS);
      if ports[p].ptr_word = WORDS then
        at_ptr := take[p] & bc.word = 0;
        if take[p] & bc.word != 0 then
          error "own word after the end mark";
        end;
      else
        at_ptr := take[p] & bc.slot = ports[p].ptr_slot & bc.word = ports[p].ptr_word;
        if take[p] & !at_ptr & !available(p) then
          error "live word ahead of the replay pointer";
        end;
      end;
      caught_up := ports[p].lag_count = 0 & !(bc.valid & bc.mask[p])
                   & (ports[p].ptr_word = WORDS | !available(p));
      rejoin[p] := at_ptr | caught_up;
      if request[p] then
        key[p] := position(ports[p].ptr_slot) * WORDS + ports[p].ptr_word;
      end;
    end;
  end;

  -- every request for the oldest word shares one read
  found := false;
  best_key := SLOTS*WORDS;
  for p : port_t do
    if request[p] & key[p] < best_key then
      found := true;
      best_key := key[p];
    end;
  end;
  clear_stage(issue);
  for p : port_t do
    grant[p] := request[p] & key[p] = best_key;
    if grant[p] then
      if rejoin[p] then
        error "grant and rejoin in one cycle";
      end;
      issue.valid := true;
      issue.slot := ports[p].ptr_slot;
      issue.word := ports[p].ptr_word;
    end;
  end;
  if found then
    for p : port_t do
      issue.mask[p] := grant[p];
    end;
    if bc.valid & bc.word % SRAMS = issue.word % SRAMS then
      error "mirror read on the SRAM being written";
    end;
    if isundefined(mirror[issue.word % SRAMS][issue.slot][issue.word / SRAMS]) then
      error "mirror read before its write";
    end;
  end;

  -- expected blocks, as the core sees them
  for p : port_t do
    if starting[p] then
      if ports[p].count = SLOTS then
        error "expected list overflow";
      end;
      ports[p].expected[ports[p].count].slot := bc.slot;
      ports[p].expected[ports[p].count].version := bc.version;
      ports[p].count := ports[p].count + 1;
    end;
  end;

  -- core ports
  for p : port_t do
    last_seen := ports[p].out_last;
    if last_seen then
      last_slot := ports[p].out_slot;
    end;
    ports[p].out_last := false;
    undefine ports[p].out_slot;

    if ports[p].enable then
      -- reads under way hold off the lag buffer and the station
      waiting := in_stage(lane, p) | in_stage(pending, p);
      follow := !ports[p].replay | rejoin[p];
      lane_take := in_stage(lane, p);
      pop := ports[p].lag_count > 0 & ports[p].credit > 0 & !waiting;
      live := take[p] & !ports[p].replay & ports[p].lag_count = 0
              & ports[p].credit > 0 & !waiting;
      push := take[p] & follow & !live & (ports[p].lag_count < LAG_DEPTH | pop);
      overflow := take[p] & follow & !live & ports[p].lag_count = LAG_DEPTH & !pop;
      if lane_take & (pop | live) then
        error "two sources for one output register";
      end;
      if rejoin[p] & overflow then
        error "rejoin with a full lag buffer";
      end;

      -- output register
      if lane_take then
        deliver(p, lane.slot, lane.version, lane.word, lane.data);
      elsif pop then
        deliver(p, ports[p].lag[0].slot, ports[p].lag[0].version,
                ports[p].lag[0].word, ports[p].lag[0].data);
      elsif live then
        deliver(p, bc.slot, bc.version, bc.word, bc.data);
      end;

      -- lag buffer
      if pop then
        pop_lag(p);
      end;
      if push then
        push_lag(p);
      end;

      -- replay pointer, taken by the scheduler one cycle after entry
      if !ports[p].active then
        if ports[p].replay then
          ports[p].active := true;
        end;
      elsif grant[p] then
        if ports[p].ptr_word != WORDS-1 then
          ports[p].ptr_word := ports[p].ptr_word + 1;
        else
          -- oldest owed block after the pointer block
          next_found := false;
          for t : slot_t do
            if ports[p].owe[t] & position(t) > position(ports[p].ptr_slot) then
              if !next_found then
                next_found := true;
                next_slot := t;
              elsif position(t) < position(next_slot) then
                next_slot := t;
              end;
            end;
          end;
          if next_found then
            ports[p].ptr_slot := next_slot;
            ports[p].ptr_word := 0;
          elsif starting[p] then
            ports[p].ptr_slot := bc.slot;
            ports[p].ptr_word := 0;
          else
            undefine ports[p].ptr_slot;
            ports[p].ptr_word := WORDS;
          end;
        end;
      elsif rejoin[p] then
        ports[p].active := false;
        clear_pointer(p);
      end;
      if follow then
        ports[p].replay := overflow;
        if overflow then
          ports[p].ptr_slot := bc.slot;
          ports[p].ptr_word := bc.word;
        end;
      end;

      -- owe bits, the last word one cycle after the output register
      if last_seen & !(starting[p] & bc.slot = last_slot) then
        ports[p].owe[last_slot] := false;
      end;
      if starting[p] then
        if ports[p].owe[bc.slot] then
          error "block start on a slot the port still owes";
        end;
        ports[p].owe[bc.slot] := true;
      end;
    end;
  end;

  -- replay path: SRAM read in t+1, lane register in t+2, port in t+3
  lane := pending;
  if lane.valid then
    for p : port_t do
      lane.mask[p] := lane.mask[p] & ports[p].enable;
    end;
    if forall p : port_t do !lane.mask[p] end then
      clear_stage(lane);
    end;
  end;
  pending := read;
  if pending.valid then
    pending.version := tracker[pending.slot].version;
    pending.data := mirror[pending.word % SRAMS][pending.slot][pending.word / SRAMS];
    for p : port_t do
      pending.mask[p] := pending.mask[p] & ports[p].enable;
    end;
    if forall p : port_t do !pending.mask[p] end then
      clear_stage(pending);
    end;
  end;
  read := issue;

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

  bc := n;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  clear_bus(bc);
  clear_stage(read);
  clear_stage(pending);
  clear_stage(lane);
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

-- A cleared enable also drops the port from every read under way.
ruleset p : port_t do
  rule "enable clear"
    ports[p].enable
  ==>
  begin
    ports[p].enable := false;
    clear_port(p);
    drop_from_stage(read, p);
    drop_from_stage(pending, p);
    drop_from_stage(lane, p);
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
    ports[p].replay | ports[p].active | isundefined(ports[p].ptr_word)
  end;

invariant "scheduler follows the port"
  forall p : port_t do
    !ports[p].active | ports[p].replay
  end;

invariant "owed slots are not rewritten"
  forall p : port_t do
    forall i : index_t do
      i >= ports[p].count
      | tracker[ports[p].expected[i].slot].version = ports[p].expected[i].version
    end
  end;

liveness "everything drains"
  root_word = WORDS & !bc.valid & !read.valid & !pending.valid & !lane.valid
  & forall p : port_t do
      ports[p].count = 0 & ports[p].lag_count = 0 & !ports[p].replay
      & !ports[p].out_last
    end;
