-- SIZES
-- A request is a key, a tile at one column. Tile 0 is asked for at two columns
-- of one row (keys 0 and SECOND), as planes that overlap in memory would ask
-- for it, so it can be valid in one way while an entry for its other column is
-- live. The three keys map to one L2 set, one more than there are entries.
-- Lane 0 is modeled whole, with key 0 in bank 0 and keys 1 and SECOND in
-- bank 1. Lane 1 is reduced to its miss table and miss
-- register, so its requests reach the L2 at any time and its fills are taken
-- on arrival. Each lane asks a bounded number of times in a run, which keeps
-- the run time in bounds.
const
  LANES: 2;
  PEER: 1;
  TILES: 2;
  KEYS: 3;
  SECOND: 2;  -- tile 0 at column 1
  WAYS: 2;
  ENTRIES: 2;
  BANKS: 2;
  LANE_ENTRIES: 2;
  PREFETCH_LIMIT: 1;
  BAD: TILES;  -- data of an error beat
  LANE_REQUEST_BUDGET: 2;  -- window needs and look-ahead wants of lane 0
  PEER_REQUEST_BUDGET: 1;  -- misses of lane 1

  -- Set to false, a lookup that hits also merges into a live entry of its
  -- key or joins its retiring fill, and the order check fails
  HIT_WINS: true;

type
  lane_t: 0..LANES-1;
  entry_t: scalarset(ENTRIES);
  tile_t: 0..TILES-1;
  key_t: 0..KEYS-1;
  data_t: 0..TILES;
  way_t: 0..WAYS-1;
  bank_t: 0..BANKS-1;
  stage_t: 1..6;
  count_t: 0..15;
  lane_mask_t: array[lane_t] of boolean;

  op_t: enum { OP_NONE, OP_LOOKUP, OP_FILL };
  decision_t: enum { DECIDE_HIT, DECIDE_MERGE, DECIDE_ALLOCATE, DECIDE_HIT_MERGE };
  lane_op_kind_t: enum { LANE_NONE, LANE_DEMAND, LANE_PREFETCH, LANE_FILL };
  phase_t: enum { ENTRY_FREE, ENTRY_ALLOC, ENTRY_READ, ENTRY_BEAT };
  slot_t: enum { SLOT_IDLE, SLOT_NEED, SLOT_ISSUED, SLOT_WAIT };

  -- one L2 pipeline register, R1 to R6
  l2_op_t: record
    kind: op_t;
    lane: lane_t;  -- lookup
    key: key_t;  -- lookup, fill
    decision: decision_t;  -- lookup in R3
    way: way_t;  -- lookup hit from R3, fill
    entry: entry_t;  -- fill, R1 to R3
    has_way: boolean;  -- fill
    okay: boolean;  -- fill
    data: data_t;  -- fill beat data, lookup from R4
    mask: lane_mask_t;  -- fill from R4
  end;

  entry_state_t: record
    phase: phase_t;
    key: key_t;
    mask: lane_mask_t;
    has_way: boolean;
    way: way_t;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    okay: boolean;
    data: data_t;
  end;

  l2_state_t: record
    tag: array[way_t] of tile_t;  -- tag macros
    data: array[way_t] of data_t;  -- data macros, one pair per way
    valid: array[way_t] of boolean;
    pending: array[way_t] of boolean;
    entry: array[entry_t] of entry_state_t;
    beat: beat_t;  -- R register
    stage: array[stage_t] of l2_op_t;
  end;

  -- one lane bank pipeline register, Q, R or W
  lane_op_t: record
    kind: lane_op_kind_t;
    key: key_t;
    hit: boolean;  -- lookups from R
    data: data_t;  -- demand hit from R, fill always
    failed: boolean;  -- fill
  end;

  line_t: record
    valid: boolean;
    tile: tile_t;
    data: data_t;
  end;

  fill_in_t: record
    valid: boolean;
    key: key_t;
    data: data_t;
    failed: boolean;
  end;

  lane_entry_t: record
    valid: boolean;
    sent: boolean;
  end;

  request_t: record
    valid: boolean;
    key: key_t;
  end;

  lane_state_t: record
    slot: array[key_t] of slot_t;  -- window slot for the key
    prefetch: array[key_t] of boolean;  -- look-ahead wants the key
    fill_in: fill_in_t;  -- R7, lane fill input register
    q: array[bank_t] of lane_op_t;
    r: array[bank_t] of lane_op_t;
    w: array[bank_t] of lane_op_t;
    line: array[bank_t] of line_t;  -- one L1 line per bank
    table: array[key_t] of lane_entry_t;  -- miss tables, by bank and tile
    request: request_t;  -- R0, lane miss output register
  end;

  peer_state_t: record
    table: array[key_t] of lane_entry_t;
    request: request_t;
  end;

var
  lane_requests: 0..LANE_REQUEST_BUDGET;
  peer_requests: 0..PEER_REQUEST_BUDGET;
  l2: l2_state_t;
  lane: lane_state_t;  -- lane 0
  peer: peer_state_t;  -- lane 1

-- MAPPING
function tile_of(k: key_t): tile_t;
begin
  return k = SECOND ? 0 : k;
end;

-- The bank is the column plus the row, modulo 2
function bank_of(k: key_t): bank_t;
begin
  return k = 1 | k = SECOND ? 1 : 0;
end;

function keys_of(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: key_t do
    if tile_of(k) = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- CLEARING
procedure clear_l2_op(var op: l2_op_t);
begin
  op.kind := OP_NONE;
  undefine op.lane;
  undefine op.key;
  undefine op.decision;
  undefine op.way;
  undefine op.entry;
  undefine op.has_way;
  undefine op.okay;
  undefine op.data;
  undefine op.mask;
end;

procedure clear_lane_op(var op: lane_op_t);
begin
  op.kind := LANE_NONE;
  undefine op.key;
  undefine op.hit;
  undefine op.data;
  undefine op.failed;
end;

procedure clear_entry(var e: entry_state_t);
begin
  e.phase := ENTRY_FREE;
  undefine e.key;
  undefine e.mask;
  undefine e.has_way;
  undefine e.way;
end;

-- L2 QUERIES ON THE STATE BEFORE THE EDGE
function request_valid(l: lane_t): boolean;
begin
  return l = PEER ? peer.request.valid : lane.request.valid;
end;

function request_key(l: lane_t): key_t;
begin
  return l = PEER ? peer.request.key : lane.request.key;
end;

function l2_way_free(): boolean;
begin
  return exists w: way_t do !l2.pending[w] end;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if l2.entry[e].phase = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the lookup in R3 allocates an entry and a victim at the end of the cycle
function r3_allocates(): boolean;
begin
  return l2.stage[3].kind = OP_LOOKUP & l2.stage[3].decision = DECIDE_ALLOCATE;
end;

-- Admission counts the lookups in R1 and R2 and an allocating miss in R3,
-- since each can still take an entry
function lane_may_enter(): boolean;
var n: count_t;
begin
  n := 0;
  if l2.stage[1].kind = OP_LOOKUP then
    n := n + 1;
  end;
  if l2.stage[2].kind = OP_LOOKUP then
    n := n + 1;
  end;
  if r3_allocates() then
    n := n + 1;
  end;
  return !l2.beat.valid & free_entries() > n;
end;

function lane_entries_used(): count_t;
var n: count_t;
begin
  n := 0;
  for k: key_t do
    if lane.table[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- RESET
procedure reset();
begin
  lane_requests := 0;
  peer_requests := 0;
  for w: way_t do
    undefine l2.tag[w];
    undefine l2.data[w];
    l2.valid[w] := false;
    l2.pending[w] := false;
  end;
  for e: entry_t do
    clear_entry(l2.entry[e]);
  end;
  l2.beat.valid := false;
  undefine l2.beat.entry;
  undefine l2.beat.okay;
  undefine l2.beat.data;
  for i: stage_t do
    clear_l2_op(l2.stage[i]);
  end;

  for k: key_t do
    lane.slot[k] := SLOT_IDLE;
    lane.prefetch[k] := false;
    lane.table[k].valid := false;
    undefine lane.table[k].sent;
    peer.table[k].valid := false;
    undefine peer.table[k].sent;
  end;
  lane.fill_in.valid := false;
  undefine lane.fill_in.key;
  undefine lane.fill_in.data;
  undefine lane.fill_in.failed;
  for b: bank_t do
    clear_lane_op(lane.q[b]);
    clear_lane_op(lane.r[b]);
    clear_lane_op(lane.w[b]);
    lane.line[b].valid := false;
    undefine lane.line[b].tile;
    undefine lane.line[b].data;
  end;
  lane.request.valid := false;
  undefine lane.request.key;
  peer.request.valid := false;
  undefine peer.request.key;
end;

startstate "reset"
begin
  reset();
end;

-- Tile 1 was fetched by lane 0 before the run, so a lookup of it can hit
-- at once in the lane and in the L2
startstate "tile 1 already fetched"
begin
  reset();
  l2.tag[1] := 1;
  l2.data[1] := 1;
  l2.valid[1] := true;
  lane.line[bank_of(1)].valid := true;
  lane.line[bank_of(1)].tile := 1;
  lane.line[bank_of(1)].data := 1;
end;

-- WINDOWS, LOOK-AHEAD AND LANE 1
-- Each asks for a key at any time between clock edges
ruleset k: key_t do
  rule "window needs key"
    lane.slot[k] = SLOT_IDLE & lane_requests < LANE_REQUEST_BUDGET
  ==>
  begin
    lane_requests := lane_requests + 1;
    lane.slot[k] := SLOT_NEED;
  end;

  rule "look-ahead wants key"
    !lane.prefetch[k] & !lane.table[k].valid & lane_requests < LANE_REQUEST_BUDGET
  ==>
  begin
    lane_requests := lane_requests + 1;
    lane.prefetch[k] := true;
  end;

  rule "lane 1 misses key"
    !peer.table[k].valid & peer_requests < PEER_REQUEST_BUDGET
  ==>
  begin
    peer_requests := peer_requests + 1;
    peer.table[k].valid := true;
    peer.table[k].sent := false;
  end;
end;

-- CLOCK
-- One rule is one clock edge of the whole unit. Its parameters are the inputs
-- of the cycle: the lane the arbiter grants, the R beat the slave offers
-- (entry, OKAY or error), and the victim way of an allocation.
ruleset g: lane_t; beat_offered: boolean; beat_entry: entry_t; beat_okay: boolean;
        victim: way_t do
  rule "clock"
    (lane_may_enter() & (lane.request.valid | peer.request.valid) -> request_valid(g))
    & (!lane_may_enter() -> g = 0)
    & (beat_offered -> l2.entry[beat_entry].phase = ENTRY_READ)
    & (!beat_offered -> beat_okay)
    & (r3_allocates() & l2_way_free() ? !l2.pending[victim] : victim = 0)
  ==>
  var old: l2_state_t;
      old_lane: lane_state_t;
      old_peer: peer_state_t;
      may_enter: boolean;
      op: l2_op_t;
      next: l2_op_t;
      lop: lane_op_t;
      k: key_t;
      t: tile_t;
      b: bank_t;
      e: entry_t;
      found: boolean;
      used: count_t;
      taken: array[bank_t] of boolean;
      data_port: count_t;
      write_bus: count_t;
      retiring: boolean;
      hit: boolean;
      hit_way: way_t;
      live: boolean;
      join: boolean;
  begin
    may_enter := lane_may_enter();
    old := l2;
    old_lane := lane;
    old_peer := peer;
    data_port := 0;

    -- LANE BANK PIPELINES
    write_bus := 0;
    used := lane_entries_used();

    -- W: a fill answers every waiting slot and frees its entry, a demand
    -- lookup writes its slot, merges, allocates or is replayed
    for bk: bank_t do
      lop := old_lane.w[bk];
      k := lop.kind = LANE_NONE ? 0 : lop.key;
      if lop.kind = LANE_FILL then
        if !(old_lane.table[k].valid & old_lane.table[k].sent) then
          error "lane fill at W with no miss table entry";
        end;
        if old_lane.slot[k] = SLOT_WAIT then
          if !lop.failed then
            assert lop.data = tile_of(k) "lane fill writes another tile's data";
          end;
          write_bus := write_bus + 1;
          lane.slot[k] := SLOT_IDLE;
        end;
        lane.table[k].valid := false;
        undefine lane.table[k].sent;
      elsif lop.kind = LANE_DEMAND then
        if lop.hit then
          assert lop.data = tile_of(k) "L1 hit returns another tile's data";
          write_bus := write_bus + 1;
          lane.slot[k] := SLOT_IDLE;
        elsif old_lane.table[k].valid then
          lane.slot[k] := SLOT_WAIT;
        elsif used < LANE_ENTRIES then
          lane.table[k].valid := true;
          lane.table[k].sent := false;
          lane.slot[k] := SLOT_WAIT;
        else
          lane.slot[k] := SLOT_NEED;
        end;
      elsif lop.kind = LANE_PREFETCH then
        if !lop.hit & !old_lane.table[k].valid & used < PREFETCH_LIMIT then
          lane.table[k].valid := true;
          lane.table[k].sent := false;
        end;
      end;
    end;
    assert write_bus <= 1 "two slot writes in one cycle";

    -- R to W, Q to R; a lookup reads the line at Q
    for bk: bank_t do
      lane.w[bk] := old_lane.r[bk];
      lop := old_lane.q[bk];
      if lop.kind = LANE_DEMAND | lop.kind = LANE_PREFETCH then
        lop.hit := old_lane.line[bk].valid & old_lane.line[bk].tile = tile_of(lop.key);

        -- A lookup behind a fill without error hits the line it wrote,
        -- unless a younger fill has replaced it
        if old_lane.r[bk].kind = LANE_FILL & !old_lane.r[bk].failed then
          assert lop.hit | old_lane.r[bk].key != lop.key "lane lookup behind the fill of its key misses";
        elsif old_lane.w[bk].kind = LANE_FILL & !old_lane.w[bk].failed then
          assert lop.hit | old_lane.w[bk].key != lop.key "lane lookup behind the fill of its key misses";
        end;
        if lop.hit & lop.kind = LANE_DEMAND then
          lop.data := old_lane.line[bk].data;
        end;
      end;
      lane.r[bk] := lop;
      clear_lane_op(lane.q[bk]);
      taken[bk] := false;
    end;

    -- Q: a fill writes its line unless it carries an error
    for bk: bank_t do
      lop := old_lane.q[bk];
      if lop.kind = LANE_FILL & !lop.failed then
        lane.line[bk].valid := true;
        lane.line[bk].tile := tile_of(lop.key);
        lane.line[bk].data := lop.data;
      end;
    end;

    -- Fill input register to Q, ahead of any lookup. The fill's own column
    -- picks its bank.
    if old_lane.fill_in.valid then
      b := bank_of(old_lane.fill_in.key);
      taken[b] := true;
      lane.q[b].kind := LANE_FILL;
      lane.q[b].key := old_lane.fill_in.key;
      lane.q[b].data := old_lane.fill_in.data;
      lane.q[b].failed := old_lane.fill_in.failed;
    else
      -- One demand lookup a cycle, never while a fill enters Q
      found := false;
      for kk: key_t do
        if !found & old_lane.slot[kk] = SLOT_NEED then
          found := true;
          b := bank_of(kk);
          taken[b] := true;
          lane.q[b].kind := LANE_DEMAND;
          lane.q[b].key := kk;
          lane.slot[kk] := SLOT_ISSUED;
        end;
      end;
    end;

    -- Look-ahead takes a bank left free
    found := false;
    for kk: key_t do
      if !found & old_lane.prefetch[kk] & !taken[bank_of(kk)] then
        found := true;
        b := bank_of(kk);
        taken[b] := true;
        lane.q[b].kind := LANE_PREFETCH;
        lane.q[b].key := kk;
        lane.prefetch[kk] := false;
      end;
    end;

    lane.fill_in.valid := false;
    undefine lane.fill_in.key;
    undefine lane.fill_in.data;
    undefine lane.fill_in.failed;

    -- R6: FILL BUS, a fill valid for every lane in the mask, with the key
    -- (tile and column) of the request it answers
    op := old.stage[6];
    if op.kind != OP_NONE then
      if op.kind = OP_LOOKUP | op.okay then
        assert op.data = tile_of(op.key) "fill bus carries another tile's data";
      end;
      if (op.kind = OP_LOOKUP & op.lane = 0) | (op.kind = OP_FILL & op.mask[0]) then
        if !(old_lane.table[op.key].valid & old_lane.table[op.key].sent) then
          error "fill for a tile and column lane 0 has not requested";
        end;
        lane.fill_in.valid := true;
        lane.fill_in.key := op.key;
        lane.fill_in.data := op.data;
        lane.fill_in.failed := op.kind = OP_FILL & !op.okay;
      end;
      if (op.kind = OP_LOOKUP & op.lane = PEER) | (op.kind = OP_FILL & op.mask[PEER]) then
        if !(old_peer.table[op.key].valid & old_peer.table[op.key].sent) then
          error "fill for a tile and column lane 1 has not requested";
        end;
        peer.table[op.key].valid := false;
        undefine peer.table[op.key].sent;
      end;
    end;

    -- R5 to R6, R4 to R5
    l2.stage[6] := old.stage[5];
    l2.stage[5] := old.stage[4];

    -- R3: every write of the table is made here from registered state. A hit
    -- reads the data macros, a merge adds its lane, a miss allocates the entry
    -- and its victim. The fill reads the lane mask, frees the entry, sets
    -- valid, clears pending and writes the data macros. A lookup in R2 that
    -- joins the fill adds its lane to the mask further down.
    op := old.stage[3];
    if op.kind = OP_LOOKUP then
      k := op.key;
      if op.decision = DECIDE_HIT | op.decision = DECIDE_HIT_MERGE then
        data_port := data_port + 1;
        assert old.data[op.way] = tile_of(k) "hit reads another tile's data";
        op.data := old.data[op.way];
      end;
      if op.decision = DECIDE_MERGE | op.decision = DECIDE_HIT_MERGE then
        found := false;
        for en: entry_t do
          if !found & old.entry[en].phase != ENTRY_FREE & old.entry[en].key = k then
            found := true;
            l2.entry[en].mask[op.lane] := true;
          end;
        end;
        assert found "merge with no live entry";
      end;
      if op.decision = DECIDE_ALLOCATE then
        found := false;
        for en: entry_t do
          if !found & old.entry[en].phase = ENTRY_FREE then
            found := true;
            l2.entry[en].phase := ENTRY_ALLOC;
            l2.entry[en].key := k;
            for j: lane_t do
              l2.entry[en].mask[j] := false;
            end;
            l2.entry[en].mask[op.lane] := true;
            l2.entry[en].has_way := exists w: way_t do !old.pending[w] end;
            if l2.entry[en].has_way then
              l2.entry[en].way := victim;
              l2.pending[victim] := true;
              l2.valid[victim] := false;
              undefine l2.tag[victim];
              undefine l2.data[victim];
            end;
          end;
        end;
        assert found "allocation with no free entry";
      end;
      if op.decision = DECIDE_HIT | op.decision = DECIDE_HIT_MERGE then
        undefine op.decision;
      else
        clear_l2_op(op);
      end;
    elsif op.kind = OP_FILL then
      e := op.entry;
      op.mask := old.entry[e].mask;
      if op.has_way then
        l2.pending[op.way] := false;
        if op.okay then
          l2.valid[op.way] := true;
          l2.data[op.way] := op.data;
          data_port := data_port + 1;
        end;
      end;
      clear_entry(l2.entry[e]);
      undefine op.entry;
    end;
    l2.stage[4] := op;

    -- R2: the decision. Valid and pending come with the writes of the R3
    -- operation of this cycle, the entry search with the miss allocating in R3.
    -- A lookup of the key of the fill in R3 joins that fill. The key compare
    -- is the address, row and column compare of the L2, the tag compare the
    -- address alone.
    op := old.stage[2];
    clear_l2_op(next);
    if op.kind = OP_LOOKUP then
      k := op.key;
      t := tile_of(k);

      -- A lookup behind a cached fill of its tile hits, unless a later miss
      -- took that way as its victim
      for i: stage_t do
        if i >= 4 & old.stage[i].kind = OP_FILL then
          if tile_of(old.stage[i].key) = t & old.stage[i].okay & old.stage[i].has_way then
            assert (exists w: way_t do l2.valid[w] & !l2.pending[w] & l2.tag[w] = t end)
                   | l2.pending[old.stage[i].way]
              "lookup behind the fill of its tile misses";
          end;
        end;
      end;

      -- The way that a retiring fill of this key validates in this cycle is
      -- no hit, since the lookup gets that line by joining
      retiring := old.stage[3].kind = OP_FILL & old.stage[3].key = k;
      hit := false;
      for w: way_t do
        if !hit & l2.valid[w] & !l2.pending[w] & l2.tag[w] = t
           & !(retiring & old.stage[3].has_way & old.stage[3].way = w) then
          assert !l2.pending[w] "hit on a pending way";
          hit := true;
          hit_way := w;
        end;
      end;
      live := (exists en: entry_t do old.entry[en].phase != ENTRY_FREE & old.entry[en].key = k end)
              | (r3_allocates() & old.stage[3].key = k);

      -- A tile valid for one column can hit while an entry or fill of its
      -- other column is live, so the hit must keep the lookup out of both
      join := retiring & !(HIT_WINS & hit);
      if join then
        l2.stage[4].mask[op.lane] := true;
      end;
      if hit then
        next := op;
        next.decision := live & !retiring & !HIT_WINS ? DECIDE_HIT_MERGE : DECIDE_HIT;
        next.way := hit_way;
      elsif !join then
        next := op;
        next.decision := live ? DECIDE_MERGE : DECIDE_ALLOCATE;
      end;
    elsif op.kind = OP_FILL then
      next := op;
    end;
    l2.stage[3] := next;

    -- R1: a fill writes the tag macro of its way
    op := old.stage[1];
    if op.kind = OP_FILL then
      if op.has_way & op.okay then
        l2.tag[op.way] := tile_of(op.key);
      end;
    end;
    l2.stage[2] := op;

    -- R1 ISSUE: the R register first, then one granted request
    clear_l2_op(next);
    if old.beat.valid then
      e := old.beat.entry;
      next.kind := OP_FILL;
      next.entry := e;
      next.key := old.entry[e].key;
      next.has_way := old.entry[e].has_way;
      if old.entry[e].has_way then
        next.way := old.entry[e].way;
      end;
      next.okay := old.beat.okay;
      next.data := old.beat.data;
    elsif may_enter & request_valid(g) then
      next.kind := OP_LOOKUP;
      next.lane := g;
      next.key := request_key(g);
      if g = PEER then
        peer.request.valid := false;
        undefine peer.request.key;
      else
        lane.request.valid := false;
        undefine lane.request.key;
      end;
    end;
    l2.stage[1] := next;

    -- LANE MISS REGISTERS
    if !lane.request.valid then
      found := false;
      for kk: key_t do
        if !found & old_lane.table[kk].valid then
          if !old_lane.table[kk].sent then
            found := true;
            lane.request.valid := true;
            lane.request.key := kk;
            lane.table[kk].sent := true;
          end;
        end;
      end;
    end;
    if !peer.request.valid then
      found := false;
      for kk: key_t do
        if !found & old_peer.table[kk].valid then
          if !old_peer.table[kk].sent then
            found := true;
            peer.request.valid := true;
            peer.request.key := kk;
            peer.table[kk].sent := true;
          end;
        end;
      end;
    end;

    -- AXI: the read leaves the cycle after allocation, its beat comes later
    for en: entry_t do
      if old.entry[en].phase = ENTRY_ALLOC then
        l2.entry[en].phase := ENTRY_READ;
      end;
    end;
    if beat_offered then
      l2.beat.valid := true;
      l2.beat.entry := beat_entry;
      l2.beat.okay := beat_okay;
      l2.beat.data := beat_okay ? tile_of(old.entry[beat_entry].key) : BAD;
      l2.entry[beat_entry].phase := ENTRY_BEAT;
    else
      l2.beat.valid := false;
      undefine l2.beat.entry;
      undefine l2.beat.okay;
      undefine l2.beat.data;
    end;

    -- Another set's hit can select the way a fill writes, so the data macros
    -- take at most one operation a cycle whatever the ways
    assert data_port <= 1 "a data macro read and write in one cycle";
  end;
end;

-- CHECK QUERIES
-- A tile stands in at most as many ways and live entries together as it has
-- columns, and no two live entries hold one key
function owners_bounded(): boolean;
var n: array[tile_t] of count_t;
begin
  for t: tile_t do
    n[t] := 0;
  end;
  for w: way_t do
    if l2.valid[w] then
      n[l2.tag[w]] := n[l2.tag[w]] + 1;
    end;
  end;
  for e: entry_t do
    if l2.entry[e].phase != ENTRY_FREE then
      n[tile_of(l2.entry[e].key)] := n[tile_of(l2.entry[e].key)] + 1;
      for f: entry_t do
        if f != e & l2.entry[f].phase != ENTRY_FREE & l2.entry[f].key = l2.entry[e].key then
          return false;
        end;
      end;
    end;
  end;
  for t: tile_t do
    if n[t] > keys_of(t) then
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
    if l2.entry[e].phase != ENTRY_FREE then
      if l2.entry[e].has_way then
        n[l2.entry[e].way] := n[l2.entry[e].way] + 1;
      end;
    end;
  end;
  for w: way_t do
    if n[w] != (l2.pending[w] ? 1 : 0) then
      return false;
    end;
    if l2.pending[w] & l2.valid[w] then
      return false;
    end;
  end;
  return true;
end;

-- Every request a lane has sent is answered by exactly one thing in flight:
-- its miss register, a lookup in R1 to R6, a lane bit of a live entry or of a
-- fill from R4 on, and for lane 0 its fill input register or a fill in a bank
-- pipeline. Answers are counted by key, so a fill with another column is no
-- answer.
function answers_match(): boolean;
var n: array[lane_t] of array[key_t] of count_t;
    op: l2_op_t;
begin
  for l: lane_t do
    for k: key_t do
      n[l][k] := 0;
    end;
  end;
  if lane.request.valid then
    n[0][lane.request.key] := 1;
  end;
  if peer.request.valid then
    n[PEER][peer.request.key] := 1;
  end;
  if lane.fill_in.valid then
    n[0][lane.fill_in.key] := n[0][lane.fill_in.key] + 1;
  end;
  for b: bank_t do
    if lane.q[b].kind = LANE_FILL then
      n[0][lane.q[b].key] := n[0][lane.q[b].key] + 1;
    end;
    if lane.r[b].kind = LANE_FILL then
      n[0][lane.r[b].key] := n[0][lane.r[b].key] + 1;
    end;
    if lane.w[b].kind = LANE_FILL then
      n[0][lane.w[b].key] := n[0][lane.w[b].key] + 1;
    end;
  end;
  for e: entry_t do
    if l2.entry[e].phase != ENTRY_FREE then
      for l: lane_t do
        if l2.entry[e].mask[l] then
          n[l][l2.entry[e].key] := n[l][l2.entry[e].key] + 1;
        end;
      end;
    end;
  end;
  for i: stage_t do
    op := l2.stage[i];
    if op.kind = OP_LOOKUP then
      n[op.lane][op.key] := n[op.lane][op.key] + 1;
    elsif op.kind = OP_FILL & i >= 4 then
      for l: lane_t do
        if op.mask[l] then
          n[l][op.key] := n[l][op.key] + 1;
        end;
      end;
    end;
  end;
  for k: key_t do
    if n[0][k] != (lane.table[k].valid & lane.table[k].sent ? 1 : 0) then
      return false;
    end;
    if n[PEER][k] != (peer.table[k].valid & peer.table[k].sent ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

function slots_match(): boolean;
var n: array[key_t] of count_t;
begin
  for k: key_t do
    n[k] := 0;
  end;
  for b: bank_t do
    if lane.q[b].kind = LANE_DEMAND then
      n[lane.q[b].key] := n[lane.q[b].key] + 1;
    end;
    if lane.r[b].kind = LANE_DEMAND then
      n[lane.r[b].key] := n[lane.r[b].key] + 1;
    end;
    if lane.w[b].kind = LANE_DEMAND then
      n[lane.w[b].key] := n[lane.w[b].key] + 1;
    end;
  end;
  for k: key_t do
    if n[k] != (lane.slot[k] = SLOT_ISSUED ? 1 : 0) then
      return false;
    end;
    if lane.slot[k] = SLOT_WAIT & !lane.table[k].valid then
      return false;
    end;
  end;
  return true;
end;

-- OWNERSHIP
invariant "a tile has at most one owner per column, and a key at most one live entry"
  owners_bounded();

invariant "a pending way is owned by exactly one live entry and is not valid"
  pending_owned();

-- DATA
invariant "no way holds the data of an error beat"
  forall w: way_t do isundefined(l2.data[w]) | l2.data[w] != BAD end;

invariant "every L1 line holds its tile's data"
  forall b: bank_t do
    lane.line[b].valid -> lane.line[b].data = lane.line[b].tile
  end;

-- ORDER
invariant "every sent request has exactly one answer in flight"
  answers_match();

invariant "every issued slot has one lookup in flight and every waiting slot an entry"
  slots_match();

-- DEADLOCK
-- Runs end when the budgets are spent, so the check is that every state can
-- still reach one in which every request has been answered.
liveness "every request is answered"
  forall k: key_t do
    lane.slot[k] = SLOT_IDLE & !lane.prefetch[k] & !lane.table[k].valid & !peer.table[k].valid
  end;

-- REACHED
cover "a lookup joins the retiring fill of its key"
  l2.stage[2].kind = OP_LOOKUP & l2.stage[3].kind = OP_FILL & l2.stage[2].key = l2.stage[3].key;

cover "a lookup merges into the entry allocated one cycle ahead"
  l2.stage[2].kind = OP_LOOKUP & r3_allocates() & l2.stage[2].key = l2.stage[3].key;

cover "a lookup hits two cycles behind the fill of its key"
  l2.stage[4].kind = OP_LOOKUP & l2.stage[6].kind = OP_FILL & l2.stage[4].key = l2.stage[6].key;

cover "a hit reads one cycle behind a fill"
  l2.stage[3].kind = OP_LOOKUP & l2.stage[4].kind = OP_FILL & l2.stage[4].okay & l2.stage[4].has_way;

cover "an error fill reaches both lanes"
  l2.stage[6].kind = OP_FILL & !l2.stage[6].okay & forall l: lane_t do l2.stage[6].mask[l] end
  & lane.slot[l2.stage[6].key] = SLOT_WAIT;

cover "admission holds a lane request while an entry is free"
  !l2.beat.valid & !lane_may_enter() & free_entries() > 0 & (lane.request.valid | peer.request.valid);

cover "a tile stands in two ways"
  l2.valid[0] & l2.valid[1] & l2.tag[0] = l2.tag[1];

cover "a lookup hits while an entry of its key is live"
  l2.stage[3].kind = OP_LOOKUP & l2.stage[3].decision = DECIDE_HIT
  & exists e: entry_t do l2.entry[e].phase != ENTRY_FREE & l2.entry[e].key = l2.stage[3].key end;

cover "a lookup hits in place of joining the retiring fill of its key"
  l2.stage[2].kind = OP_LOOKUP & l2.stage[3].kind = OP_FILL & l2.stage[2].key = l2.stage[3].key
  & exists w: way_t do
      l2.valid[w] & !l2.pending[w] & l2.tag[w] = tile_of(l2.stage[2].key)
      & !(l2.stage[3].has_way & l2.stage[3].way = w)
    end;

cover "a lane lookup merges at W while the fill of its key is at R"
  exists b: bank_t do
    lane.w[b].kind = LANE_DEMAND & !lane.w[b].hit
    & lane.r[b].kind = LANE_FILL & lane.r[b].key = lane.w[b].key
  end;

cover "a lane lookup right behind a fill hits its line"
  exists b: bank_t do
    lane.r[b].kind = LANE_DEMAND & lane.r[b].hit
    & lane.w[b].kind = LANE_FILL & lane.r[b].key = lane.w[b].key
  end;

cover "a look-ahead lookup enters Q beside a fill"
  exists b: bank_t do
    lane.q[b].kind = LANE_FILL & lane.q[1 - b].kind = LANE_PREFETCH
  end;
