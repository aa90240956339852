-- SIZES
-- All tiles map to one L2 set and to the single line of each lane's L1, so
-- every request collides with every other one.
const
  LANES: 2;
  TILES: 3;
  WAYS: 2;
  ENTRIES: 3;
  LANE_ENTRIES: 2;
  PREFETCH_LIMIT: 1;
  FILL_DEPTH: 1;
  BAD: TILES;  -- data of an error beat

type
  lane_t: scalarset(LANES);
  entry_t: scalarset(ENTRIES);
  tile_t: 0..TILES-1;
  data_t: 0..TILES;
  way_t: 0..WAYS-1;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  count_t: 0..8;
  lane_mask_t: array[lane_t] of boolean;

  slot_t: enum { SLOT_IDLE, SLOT_WAIT };
  phase_t: enum { ENTRY_FREE, ENTRY_ALLOC, ENTRY_READ };

  -- lane miss table, searched by tile
  lane_entry_t: record
    valid: boolean;
    sent: boolean;
  end;

  lane_state_t: record
    slot: array[tile_t] of slot_t;  -- window slot waiting for the tile
    table: array[tile_t] of lane_entry_t;
    line_valid: boolean;
    line_tile: tile_t;
    line_data: data_t;
    request_valid: boolean;  -- miss output register
    request_tile: tile_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    tile: tile_t;
    data: data_t;
  end;

  entry_state_t: record
    phase: phase_t;
    tile: tile_t;
    mask: lane_mask_t;
    has_way: boolean;
    way: way_t;
  end;

  read_t: record
    valid: boolean;
    tile: tile_t;
  end;

  beat_t: record
    valid: boolean;
    id: entry_t;
    data: data_t;
    okay: boolean;
  end;

  fill_t: record
    tile: tile_t;
    data: data_t;
    failed: boolean;
    mask: lane_mask_t;
  end;

var
  lane: array[lane_t] of lane_state_t;
  l2_way: array[way_t] of way_state_t;
  l2_entry: array[entry_t] of entry_state_t;
  memory: array[entry_t] of read_t;  -- AXI reads open at the slave, by ARID
  beat: beat_t;  -- R channel
  fill_queue: array[fill_index_t] of fill_t;
  fill_count: fill_count_t;

-- HELPERS
function l1_hit(l: lane_t; t: tile_t): boolean;
begin
  return lane[l].line_valid & lane[l].line_tile = t;
end;

function lane_entries_used(l: lane_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tile_t do
    if lane[l].table[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function l2_hit(t: tile_t): boolean;
begin
  return exists w: way_t do
    l2_way[w].valid & !l2_way[w].pending & l2_way[w].tile = t
  end;
end;

function l2_live(t: tile_t): boolean;
begin
  return exists e: entry_t do
    l2_entry[e].phase != ENTRY_FREE & l2_entry[e].tile = t
  end;
end;

function any_way_free(): boolean;
begin
  return exists w: way_t do !l2_way[w].pending end;
end;

-- Every request a lane has sent is answered by exactly one thing in flight:
-- its miss register, a lane bit of a live L2 entry, or a fill on the bus.
function answers_match(): boolean;
var n: array[lane_t] of array[tile_t] of count_t;
begin
  for l: lane_t do
    for t: tile_t do
      n[l][t] := 0;
    end;
    if lane[l].request_valid then
      n[l][lane[l].request_tile] := 1;
    end;
  end;
  for e: entry_t do
    if l2_entry[e].phase != ENTRY_FREE then
      for l: lane_t do
        if l2_entry[e].mask[l] then
          n[l][l2_entry[e].tile] := n[l][l2_entry[e].tile] + 1;
        end;
      end;
    end;
  end;
  for i: fill_index_t do
    if i < fill_count then
      for l: lane_t do
        if fill_queue[i].mask[l] then
          n[l][fill_queue[i].tile] := n[l][fill_queue[i].tile] + 1;
        end;
      end;
    end;
  end;
  for l: lane_t do
    for t: tile_t do
      if n[l][t] != (lane[l].table[t].valid & lane[l].table[t].sent ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function single_owner(): boolean;
var n: array[tile_t] of count_t;
begin
  for t: tile_t do
    n[t] := 0;
  end;
  for w: way_t do
    if l2_way[w].valid then
      n[l2_way[w].tile] := n[l2_way[w].tile] + 1;
    end;
  end;
  for e: entry_t do
    if l2_entry[e].phase != ENTRY_FREE then
      n[l2_entry[e].tile] := n[l2_entry[e].tile] + 1;
    end;
  end;
  for t: tile_t do
    if n[t] > 1 then
      return false;
    end;
  end;
  return true;
end;

function pending_owned(): boolean;
var n: array[way_t] of count_t;
begin
  for w: way_t do
    n[w] := 0;
  end;
  for e: entry_t do
    if l2_entry[e].phase != ENTRY_FREE then
      if l2_entry[e].has_way then
        n[l2_entry[e].way] := n[l2_entry[e].way] + 1;
      end;
    end;
  end;
  for w: way_t do
    if n[w] != (l2_way[w].pending ? 1 : 0) then
      return false;
    end;
    if l2_way[w].pending & l2_way[w].valid then
      return false;
    end;
  end;
  return true;
end;

procedure push_fill(t: tile_t; d: data_t; err: boolean; m: lane_mask_t);
begin
  fill_queue[fill_count].tile := t;
  fill_queue[fill_count].data := d;
  fill_queue[fill_count].failed := err;
  fill_queue[fill_count].mask := m;
  fill_count := fill_count + 1;
end;

procedure free_entry(e: entry_t);
begin
  l2_entry[e].phase := ENTRY_FREE;
  undefine l2_entry[e].tile;
  undefine l2_entry[e].mask;
  undefine l2_entry[e].has_way;
  undefine l2_entry[e].way;
end;

-- RESET
startstate "reset"
begin
  for l: lane_t do
    for t: tile_t do
      lane[l].slot[t] := SLOT_IDLE;
      lane[l].table[t].valid := false;
      undefine lane[l].table[t].sent;
    end;
    lane[l].line_valid := false;
    undefine lane[l].line_tile;
    undefine lane[l].line_data;
    lane[l].request_valid := false;
    undefine lane[l].request_tile;
  end;

  for w: way_t do
    l2_way[w].valid := false;
    l2_way[w].pending := false;
    undefine l2_way[w].tile;
    undefine l2_way[w].data;
  end;

  for e: entry_t do
    free_entry(e);
    memory[e].valid := false;
    undefine memory[e].tile;
  end;

  beat.valid := false;
  undefine beat.id;
  undefine beat.data;
  undefine beat.okay;
  undefine fill_queue;
  fill_count := 0;
end;

-- LANE
ruleset l: lane_t; t: tile_t do

  -- A lookup that finds the table full is replayed, so the rule simply waits
  rule "demand lookup"
    lane[l].slot[t] = SLOT_IDLE
    & (l1_hit(l, t) | lane[l].table[t].valid | lane_entries_used(l) < LANE_ENTRIES)
  ==>
  begin
    if l1_hit(l, t) then
      assert lane[l].line_data = t "L1 hit returns another tile's data";
      lane[l].slot[t] := SLOT_IDLE;
    else
      if !lane[l].table[t].valid then
        lane[l].table[t].valid := true;
        lane[l].table[t].sent := false;
      end;
      lane[l].slot[t] := SLOT_WAIT;
    end;
  end;

  rule "prefetch lookup"
    !l1_hit(l, t) & !lane[l].table[t].valid & lane_entries_used(l) < PREFETCH_LIMIT
  ==>
  begin
    lane[l].table[t].valid := true;
    lane[l].table[t].sent := false;
  end;

  rule "lane sends miss request"
    lane[l].table[t].valid & !lane[l].table[t].sent & !lane[l].request_valid
  ==>
  begin
    lane[l].table[t].sent := true;
    lane[l].request_valid := true;
    lane[l].request_tile := t;
  end;

end;

-- L2 REQUESTS
ruleset l: lane_t do

  rule "L2 hit"
    lane[l].request_valid & l2_hit(lane[l].request_tile) & fill_count < FILL_DEPTH
  ==>
  var t: tile_t;
      m: lane_mask_t;
  begin
    t := lane[l].request_tile;
    for w: way_t do
      if l2_way[w].valid & !l2_way[w].pending & l2_way[w].tile = t then
        assert !l2_way[w].pending "hit on a pending way";
        assert l2_way[w].data = t "L2 hit returns another tile's data";
        for k: lane_t do
          m[k] := false;
        end;
        m[l] := true;
        push_fill(t, l2_way[w].data, false, m);
      end;
    end;
    lane[l].request_valid := false;
    undefine lane[l].request_tile;
  end;

  rule "L2 merge"
    lane[l].request_valid & !l2_hit(lane[l].request_tile) & l2_live(lane[l].request_tile)
  ==>
  var t: tile_t;
  begin
    t := lane[l].request_tile;
    for e: entry_t do
      if l2_entry[e].phase != ENTRY_FREE & l2_entry[e].tile = t then
        l2_entry[e].mask[l] := true;
      end;
    end;
    lane[l].request_valid := false;
    undefine lane[l].request_tile;
  end;

end;

-- Victim is any way that is not pending, which covers both the invalid-first
-- choice and the round-robin one. With every way pending the entry gets none.
ruleset l: lane_t; e: entry_t; v: way_t do
  rule "L2 allocate"
    lane[l].request_valid & !l2_hit(lane[l].request_tile) & !l2_live(lane[l].request_tile)
    & l2_entry[e].phase = ENTRY_FREE
    & (any_way_free() ? !l2_way[v].pending : v = 0)
  ==>
  var t: tile_t;
  begin
    t := lane[l].request_tile;
    l2_entry[e].phase := ENTRY_ALLOC;
    l2_entry[e].tile := t;
    for k: lane_t do
      l2_entry[e].mask[k] := false;
    end;
    l2_entry[e].mask[l] := true;
    if any_way_free() then
      l2_entry[e].has_way := true;
      l2_entry[e].way := v;
      l2_way[v].pending := true;
      l2_way[v].valid := false;
      undefine l2_way[v].tile;
      undefine l2_way[v].data;
    else
      l2_entry[e].has_way := false;
    end;
    lane[l].request_valid := false;
    undefine lane[l].request_tile;
  end;
end;

-- AXI
ruleset e: entry_t do
  rule "L2 sends AXI read"
    l2_entry[e].phase = ENTRY_ALLOC
  ==>
  begin
    if memory[e].valid then
      error "ARID reused while its read is open";
    end;
    memory[e].valid := true;
    memory[e].tile := l2_entry[e].tile;
    l2_entry[e].phase := ENTRY_READ;
  end;
end;

-- Reads complete in any order, since every entry has its own ARID
ruleset e: entry_t; okay: boolean do
  rule "memory returns R beat"
    memory[e].valid & !beat.valid
  ==>
  begin
    beat.valid := true;
    beat.id := e;
    beat.okay := okay;
    beat.data := okay ? memory[e].tile : BAD;
    memory[e].valid := false;
    undefine memory[e].tile;
  end;
end;

rule "L2 retires R beat"
  beat.valid & fill_count < FILL_DEPTH
==>
var e: entry_t;
    t: tile_t;
    w: way_t;
begin
  e := beat.id;
  if l2_entry[e].phase != ENTRY_READ then
    error "R beat for an entry with no read open";
  end;
  t := l2_entry[e].tile;

  if l2_entry[e].has_way then
    w := l2_entry[e].way;
    l2_way[w].pending := false;
    if beat.okay then
      l2_way[w].valid := true;
      l2_way[w].tile := t;
      l2_way[w].data := beat.data;
    end;
  end;

  push_fill(t, beat.data, !beat.okay, l2_entry[e].mask);
  free_entry(e);
  beat.valid := false;
  undefine beat.id;
  undefine beat.data;
  undefine beat.okay;
end;

-- FILL BUS
rule "fill bus delivers"
  fill_count > 0
==>
var f: fill_t;
begin
  f := fill_queue[0];
  for l: lane_t do
    if f.mask[l] then
      if !(lane[l].table[f.tile].valid & lane[l].table[f.tile].sent) then
        error "fill for a tile the lane has not requested";
      end;
      if !f.failed then
        assert f.data = f.tile "fill carries another tile's data";
        lane[l].line_valid := true;
        lane[l].line_tile := f.tile;
        lane[l].line_data := f.data;
      end;
      if lane[l].slot[f.tile] = SLOT_WAIT then
        lane[l].slot[f.tile] := SLOT_IDLE;
      end;
      lane[l].table[f.tile].valid := false;
      undefine lane[l].table[f.tile].sent;
    end;
  end;

  for i: fill_index_t do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i + 1];
    end;
  end;
  undefine fill_queue[fill_count - 1];
  fill_count := fill_count - 1;
end;

-- OWNERSHIP
invariant "a tile has at most one owner, a valid way or a live entry"
  single_owner();

invariant "a pending way is owned by exactly one live entry and is not valid"
  pending_owned();

-- DATA
invariant "every cached line holds its tile's data"
  (forall w: way_t do l2_way[w].valid -> l2_way[w].data = l2_way[w].tile end)
  & (forall l: lane_t do lane[l].line_valid -> lane[l].line_data = lane[l].line_tile end);

invariant "fills carry their tile's data or the error flag"
  forall i: fill_index_t do
    i < fill_count -> (fill_queue[i].failed ? fill_queue[i].data = BAD : fill_queue[i].data = fill_queue[i].tile)
  end;

-- ORDER
invariant "every sent request has exactly one answer in flight"
  answers_match();

invariant "a waiting slot has a miss table entry"
  forall l: lane_t do forall t: tile_t do
    lane[l].slot[t] = SLOT_WAIT -> lane[l].table[t].valid
  end end;

-- DEADLOCK
liveness "every request is answered"
  forall l: lane_t do forall t: tile_t do
    lane[l].slot[t] = SLOT_IDLE & !lane[l].table[t].valid
  end end;

-- REACHED
cover "an entry finds every way pending"
  exists e: entry_t do l2_entry[e].phase != ENTRY_FREE & !l2_entry[e].has_way end;

cover "an error fill goes to both lanes"
  fill_count > 0 & fill_queue[0].failed & forall l: lane_t do fill_queue[0].mask[l] end;

cover "every entry waits for memory"
  forall e: entry_t do l2_entry[e].phase = ENTRY_READ end;

cover "a lane table is full while a window waits"
  exists l: lane_t do
    lane_entries_used(l) = LANE_ENTRIES & exists t: tile_t do lane[l].slot[t] = SLOT_WAIT end
  end;

cover "a prefetch entry is answered by a merged fill"
  fill_count > 0 & !fill_queue[0].failed
  & forall l: lane_t do fill_queue[0].mask[l] & lane[l].slot[fill_queue[0].tile] = SLOT_IDLE end;
