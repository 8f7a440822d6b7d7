-- ============================================================================
-- slot_protocol.m : slot life cycle, broadcast and drain messages
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS    : 2;
  GRIDS    : 2;
  WORDS    : 2;
  PARTS    : 2;
  CORES    : 2;
  VERSIONS : 2;
  QUEUE    : 1;
  BUS      : 1;
  MASKS    : 3;

type
  slot_t    : scalarset(SLOTS);
  grid_t    : scalarset(GRIDS);
  index_t   : 0..SLOTS-1;
  word_t    : 0..WORDS-1;
  part_t    : 0..PARTS-1;
  core_t    : 0..CORES-1;
  version_t : 0..VERSIONS-1;
  mask_t    : 0..MASKS-1;

  descriptor_t : record
    grid : grid_t;
    mask : mask_t;
  end;

  slot_state_t : record
    bound     : boolean;
    grid      : grid_t;
    version   : version_t;
    mask      : mask_t;
    completed : boolean;
  end;

  -- grid travels with the word as its data
  bus_word_t : record
    slot    : slot_t;
    version : version_t;
    word    : word_t;
    mask    : mask_t;
    grid    : grid_t;
  end;

  mirror_word_t : record
    grid    : grid_t;
    version : version_t;
  end;

  -- partition copy of one slot
  tracker_t : record
    version   : version_t;
    received  : 0..WORDS;
    have_last : boolean;
    last_version : version_t;
  end;

  report_t : record
    drained : boolean;
    version : version_t;
  end;

  owed_block_t : record
    slot    : slot_t;
    version : version_t;
    grid    : grid_t;
  end;

  port_t : record
    enable : boolean;
    owed   : array[index_t] of owed_block_t;
    count  : 0..SLOTS;
    word   : word_t;
  end;

-- ---------------------------------------------------------------- state
var
  queue       : array[0..QUEUE-1] of descriptor_t;
  queue_count : 0..QUEUE;
  slots       : array[slot_t] of slot_state_t;
  root_order  : array[index_t] of slot_t;
  root_count  : 0..SLOTS;
  root_word   : word_t;
  bus         : array[part_t] of array[0..BUS-1] of bus_word_t;
  bus_count   : array[part_t] of 0..BUS;
  mirror      : array[part_t] of array[slot_t] of array[word_t] of mirror_word_t;
  tracker     : array[part_t] of array[slot_t] of tracker_t;
  filling     : array[part_t] of boolean;
  filling_slot : array[part_t] of slot_t;
  seen        : array[part_t] of array[slot_t] of report_t;
  ports       : array[core_t] of port_t;

-- ---------------------------------------------------------------- helpers
function part_of(c : core_t) : part_t;
begin
  return c;
end;

-- masks: {0}, {1}, {0,1}
function in_mask(m : mask_t; c : core_t) : boolean;
begin
  return m = 2 | m = c;
end;

function grid_bound(g : grid_t) : boolean;
begin
  return exists s : slot_t do slots[s].bound & slots[s].grid = g end;
end;

function owes(c : core_t; s : slot_t; v : version_t) : boolean;
begin
  return exists i : index_t do
    i < ports[c].count & ports[c].owed[i].slot = s & ports[c].owed[i].version = v
  end;
end;

function drained(p : part_t; s : slot_t) : boolean;
begin
  return tracker[p][s].have_last
    & forall c : core_t do
        part_of(c) != p | !owes(c, s, tracker[p][s].last_version)
      end;
end;

procedure pop_queue();
begin
  undefine queue[0];
  queue_count := 0;
end;

procedure pop_root();
begin
  for i := 0 to SLOTS-2 do
    if i+1 < root_count then
      root_order[i] := root_order[i+1];
    end;
  end;
  undefine root_order[root_count-1];
  root_count := root_count - 1;
end;

procedure pop_bus(p : part_t);
begin
  undefine bus[p][0];
  bus_count[p] := 0;
end;

procedure pop_owed(c : core_t);
begin
  for i := 0 to SLOTS-2 do
    if i+1 < ports[c].count then
      ports[c].owed[i] := ports[c].owed[i+1];
    end;
  end;
  undefine ports[c].owed[ports[c].count-1];
  ports[c].count := ports[c].count - 1;
  ports[c].word := 0;
end;

procedure clear_owed(c : core_t);
begin
  undefine ports[c].owed;
  ports[c].count := 0;
  ports[c].word := 0;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  for s : slot_t do
    slots[s].bound := false;
    undefine slots[s].grid;
    slots[s].version := VERSIONS-1;
    undefine slots[s].mask;
    slots[s].completed := false;
  end;
  undefine root_order;
  root_count := 0;
  root_word := 0;
  undefine bus;
  undefine mirror;
  for p : part_t do
    bus_count[p] := 0;
    filling[p] := false;
    undefine filling_slot[p];
    for s : slot_t do
      undefine tracker[p][s].version;
      tracker[p][s].received := 0;
      tracker[p][s].have_last := false;
      undefine tracker[p][s].last_version;
      seen[p][s].drained := false;
      undefine seen[p][s].version;
    end;
  end;
  for c : core_t do
    ports[c].enable := true;
    clear_owed(c);
  end;
end;

-- ---------------------------------------------------------------- host
ruleset g : grid_t; m : mask_t do
  rule "descriptor"
    queue_count < QUEUE
  ==>
  begin
    queue[queue_count].grid := g;
    queue[queue_count].mask := m;
    queue_count := queue_count + 1;
  end;
end;

-- unbound grid sets ERROR[4], repeated completion sets ERROR[5]
ruleset g : grid_t do
  rule "completion"
    grid_bound(g)
  ==>
  begin
    for s : slot_t do
      if slots[s].bound & slots[s].grid = g then
        slots[s].completed := true;
      end;
    end;
  end;
end;

ruleset g : grid_t do
  rule "completion unbound"
    !grid_bound(g)
  ==>
  begin
  end;
end;

-- enable changes on core 0 only, to bound the state count
ruleset c : core_t do
  rule "enable clear"
    c = 0 & ports[c].enable
  ==>
  begin
    ports[c].enable := false;
    clear_owed(c);
  end;
end;

ruleset c : core_t do
  rule "enable set"
    !ports[c].enable
  ==>
  begin
    ports[c].enable := true;
  end;
end;

-- ---------------------------------------------------------------- allocator
ruleset s : slot_t do
  rule "allocate"
    queue_count > 0 & !slots[s].bound & !grid_bound(queue[0].grid)
  ==>
  begin
    slots[s].bound := true;
    slots[s].grid := queue[0].grid;
    slots[s].mask := queue[0].mask;
    slots[s].version := (slots[s].version + 1) % VERSIONS;
    slots[s].completed := false;
    root_order[root_count] := s;
    root_count := root_count + 1;
    pop_queue();
  end;
end;

ruleset s : slot_t do
  rule "release"
    slots[s].bound & slots[s].completed
    & forall p : part_t do
        seen[p][s].drained & seen[p][s].version = slots[s].version
      end
  ==>
  begin
    if exists i : index_t do i < root_count & root_order[i] = s end then
      error "slot released before its block was sent";
    end;
    slots[s].bound := false;
    undefine slots[s].grid;
    undefine slots[s].mask;
    slots[s].completed := false;
    undefine mirror[0][s];
    undefine mirror[1][s];
  end;
end;

-- Drain report of a whole partition, taken after any delay, so the
-- allocator may act on a stale snapshot.
function report_current(p : part_t) : boolean;
begin
  return forall s : slot_t do
    seen[p][s].drained = drained(p, s)
    & (!drained(p, s) | seen[p][s].version = tracker[p][s].last_version)
  end;
end;

ruleset p : part_t do
  rule "drain report"
    !report_current(p)
  ==>
  begin
    for s : slot_t do
      seen[p][s].drained := drained(p, s);
      if drained(p, s) then
        seen[p][s].version := tracker[p][s].last_version;
      else
        undefine seen[p][s].version;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- root
rule "broadcast word"
  root_count > 0 & forall p : part_t do bus_count[p] < BUS end
==>
var
  s : slot_t;
begin
  s := root_order[0];
  if !slots[s].bound then
    error "broadcast from a free slot";
  end;
  for p : part_t do
    bus[p][bus_count[p]].slot := s;
    bus[p][bus_count[p]].version := slots[s].version;
    bus[p][bus_count[p]].word := root_word;
    bus[p][bus_count[p]].mask := slots[s].mask;
    bus[p][bus_count[p]].grid := slots[s].grid;
    bus_count[p] := bus_count[p] + 1;
  end;
  if root_word = WORDS-1 then
    root_word := 0;
    pop_root();
  else
    root_word := root_word + 1;
  end;
end;

-- ---------------------------------------------------------------- partition
ruleset p : part_t do
  rule "partition receive"
    bus_count[p] > 0
  ==>
  var
    x : bus_word_t;
  begin
    x := bus[p][0];
    if x.word = 0 then
      if filling[p] then
        error "block start inside a block";
      end;
      if !isundefined(tracker[p][x.slot].version)
         & x.version != (tracker[p][x.slot].version + 1) % VERSIONS then
        error "unexpected version";
      end;
      for c : core_t do
        if part_of(c) = p & exists i : index_t do
             i < ports[c].count & ports[c].owed[i].slot = x.slot
           end then
          error "slot rewritten while a port still owes it";
        end;
      end;
      filling[p] := true;
      filling_slot[p] := x.slot;
      tracker[p][x.slot].version := x.version;
      tracker[p][x.slot].received := 0;
      for c : core_t do
        if part_of(c) = p & ports[c].enable & in_mask(x.mask, c) then
          if ports[c].count = SLOTS then
            error "owed list overflow";
          end;
          ports[c].owed[ports[c].count].slot := x.slot;
          ports[c].owed[ports[c].count].version := x.version;
          ports[c].owed[ports[c].count].grid := x.grid;
          ports[c].count := ports[c].count + 1;
        end;
      end;
    else
      if !filling[p] | filling_slot[p] != x.slot
         | tracker[p][x.slot].version != x.version
         | tracker[p][x.slot].received != x.word then
        error "unexpected word";
      end;
    end;
    mirror[p][x.slot][x.word].grid := x.grid;
    mirror[p][x.slot][x.word].version := x.version;
    tracker[p][x.slot].received := tracker[p][x.slot].received + 1;
    if x.word = WORDS-1 then
      tracker[p][x.slot].have_last := true;
      tracker[p][x.slot].last_version := x.version;
      filling[p] := false;
      undefine filling_slot[p];
    end;
    pop_bus(p);
  end;
end;

-- Delivery reads the mirror, the worst case of live, lag and replay.
-- Credit is left to the cycle model, here a port may wait any time.
ruleset c : core_t do
  rule "port write"
    ports[c].enable & ports[c].count > 0
    & tracker[part_of(c)][ports[c].owed[0].slot].version = ports[c].owed[0].version
    & tracker[part_of(c)][ports[c].owed[0].slot].received > ports[c].word
  ==>
  var
    b : owed_block_t;
    m : mirror_word_t;
  begin
    b := ports[c].owed[0];
    m := mirror[part_of(c)][b.slot][ports[c].word];
    if m.grid != b.grid | m.version != b.version then
      error "core received a word of another grid or version";
    end;
    if ports[c].word = WORDS-1 then
      pop_owed(c);
    else
      ports[c].word := ports[c].word + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "owed blocks are the current version of their slot"
  forall c : core_t do
    forall i : index_t do
      i >= ports[c].count
      | (slots[ports[c].owed[i].slot].bound
         & slots[ports[c].owed[i].slot].version = ports[c].owed[i].version
         & slots[ports[c].owed[i].slot].grid = ports[c].owed[i].grid)
    end
  end;

invariant "owed blocks in broadcast order"
  forall c : core_t do
    ports[c].count < 2 | ports[c].owed[0].slot != ports[c].owed[1].slot
  end;

liveness "everything drains"
  queue_count = 0 & root_count = 0
  & forall p : part_t do bus_count[p] = 0 end
  & forall s : slot_t do !slots[s].bound end
  & forall c : core_t do ports[c].count = 0 end;
