-- ============================================================================
-- pass_pipeline.m  Counter-cache pass pipeline, cycle by cycle
-- ============================================================================
--
-- Tree: leaves 0 and 1 under parent 3, leaf 2 under parent 4, both parents
-- counted by the root.  Leaf 0 sits in the low half of its parent, the
-- others in the high half, and every line of the model uses slot 7, whose
-- counter lies in the high half of the leaf.  The leaves share one set of two
-- ways, and the parents share one set of one way, so both levels evict.
-- The hash is reduced to the snapshot that it covers and the pad counter.

-- ----------------------------------------------------------------------------
-- Sizes and latencies
-- ----------------------------------------------------------------------------

const
  NUM_MULTIPLIERS : 2;
  PASS_GAP        : 8 / NUM_MULTIPLIERS;
  FEED            : 8;
  HASH_TAIL       : 5;
  KS_LATENCY      : 5;
  ROOT_REQUEST    : 4;
  PAD_REGISTERS   : 2;
  COUNT_MAX       : 2;
  LEAVES          : 3;
  NODES           : 5;
  TOP_LEVEL       : 1;

type
  count_t  : 0..COUNT_MAX;
  node_t   : 0..NODES-1;
  leaf_t   : 0..LEAVES-1;
  arrive_t : 0..LEAVES;
  level_t  : 0..TOP_LEVEL+1;
  set_t    : 0..1;
  way_t    : 0..1;
  lane_t   : 0..NUM_MULTIPLIERS-1;
  timer_t  : 0..FEED;
  age_t    : 1..KS_LATENCY;
  gap_t    : 0..PASS_GAP-1;
  delay_t  : 0..ROOT_REQUEST-1;

  content_t : record
    low  : count_t;
    high : count_t;
  end;

  mac_t : record
    low     : count_t;
    high    : count_t;
    counter : count_t;
  end;

  data_t : record
    content : content_t;
    mac     : mac_t;
  end;

  line_t : record
    valid : boolean;
    dirty : boolean;
    tag   : node_t;
    data  : data_t;
  end;

  pass_kind_t : enum { WalkPass, ProbePass, SweepPass };

  stage_t : record
    valid : boolean;
    kind  : pass_kind_t;
    leaf  : leaf_t;
    node  : node_t;
    level : level_t;
    set   : set_t;
    hit   : boolean;
    way   : way_t;
    lane  : lane_t;
    line  : line_t;
  end;

  part_kind_t : enum { MacResult, FillCheck };

  part_t : record
    valid     : boolean;
    kind      : part_kind_t;
    node      : node_t;
    set       : set_t;
    way       : way_t;
    content   : content_t;
    stored    : mac_t;
    timer     : timer_t;
    pad_valid : boolean;
    pad       : count_t;
    park      : boolean;
  end;

  lane_state_t : record
    snapshot : part_t;
    result   : part_t;
  end;

  keystream_t : record
    valid     : boolean;
    node      : node_t;
    counter   : count_t;
    to_parked : boolean;
    lane      : lane_t;
  end;

  walk_t : record
    active  : boolean;
    leaf    : leaf_t;
    level   : level_t;
    stopped : boolean;
  end;

  handler_state_t : enum {
    Idle, Draining, Probing, ProbeWait, Step, Reading, Waiting, Checking,
    VictimProbe, VictimWait, WritingBack, Installing
  };

  handler_t : record
    state      : handler_state_t;
    stop_level : level_t;
    level      : level_t;
    counter    : count_t;
    fill       : data_t;
    way        : way_t;
    victim     : line_t;
  end;

  queued_t : record
    valid : boolean;
    leaf  : leaf_t;
  end;

  port_request_t : record
    valid : boolean;
    write : boolean;
    node  : node_t;
    data  : data_t;
  end;

  top_request_t : record
    valid : boolean;
    node  : node_t;
    lane  : lane_t;
    delay : delay_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  cache        : array [set_t] of array [way_t] of line_t;
  lru          : array [set_t] of way_t;
  root         : array [0..1] of count_t;
  s3           : stage_t;
  s4           : stage_t;
  s5           : stage_t;
  lane         : array [lane_t] of lane_state_t;
  turn         : lane_t;
  parked       : part_t;
  keystream    : array [age_t] of keystream_t;
  top_request  : top_request_t;
  walk         : walk_t;
  gap          : gap_t;
  handler      : handler_t;
  sweeping     : boolean;
  queued       : queued_t;
  port_request : port_request_t;
  outstanding  : boolean;
  pending_read : port_request_t;
  memory       : array [node_t] of data_t;

  owed         : array [node_t] of boolean;
  version      : array [leaf_t] of count_t;

-- ----------------------------------------------------------------------------
-- Tree
-- ----------------------------------------------------------------------------

function next_count(c : count_t) : count_t;
begin
  if c = COUNT_MAX then
    return 1;
  endif;
  return c + 1;
end;

function parent_of(n : node_t) : node_t;
begin
  if n < 2 then
    return 3;
  endif;
  return 4;
end;

function child_in_high(n : node_t) : boolean;
begin
  return n != 0;
end;

function node_at(l : leaf_t; level : level_t) : node_t;
begin
  if level = 0 then
    return l;
  endif;
  return parent_of(l);
end;

function level_of(n : node_t) : level_t;
begin
  if n < LEAVES then
    return 0;
  endif;
  return 1;
end;

function set_of(n : node_t) : set_t;
begin
  return level_of(n);
end;

function last_way(s : set_t) : way_t;
begin
  if s = 0 then
    return 1;
  endif;
  return 0;
end;

function child_counter(d : data_t; child : node_t) : count_t;
begin
  if child_in_high(child) then
    return d.content.high;
  endif;
  return d.content.low;
end;

function zero_data() : data_t;
var d : data_t;
begin
  d.content.low  := 0;
  d.content.high := 0;
  d.mac.low      := 0;
  d.mac.high     := 0;
  d.mac.counter  := 0;
  return d;
end;

-- ----------------------------------------------------------------------------
-- Cache lookups
-- ----------------------------------------------------------------------------

function present(n : node_t) : boolean;
begin
  return exists w : way_t do
    w <= last_way(set_of(n)) & cache[set_of(n)][w].valid & cache[set_of(n)][w].tag = n
  end;
end;

function way_of(n : node_t) : way_t;
begin
  for w : way_t do
    if w <= last_way(set_of(n)) then
      if cache[set_of(n)][w].valid & cache[set_of(n)][w].tag = n then
        return w;
      endif;
    endif;
  endfor;
  error "way_of on an absent node";
end;

function victim_way(s : set_t) : way_t;
begin
  for w : way_t do
    if w <= last_way(s) then
      if !cache[s][w].valid then
        return w;
      endif;
    endif;
  endfor;
  return lru[s];
end;

-- Newest copy: the cache, a write-back still in the port register, or memory.
function current(n : node_t) : data_t;
begin
  if present(n) then
    return cache[set_of(n)][way_of(n)].data;
  endif;
  if port_request.valid then
    if port_request.write & port_request.node = n then
      return port_request.data;
    endif;
  endif;
  return memory[n];
end;

function parent_counter(n : node_t) : count_t;
begin
  if level_of(n) = TOP_LEVEL then
    return root[n - LEAVES];
  endif;
  return child_counter(current(parent_of(n)), n);
end;

function mac_fresh(n : node_t) : boolean;
var d : data_t;
begin
  d := current(n);
  return d.mac.low = d.content.low & d.mac.high = d.content.high
         & d.mac.counter = parent_counter(n);
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

function mac_pending(n : node_t) : boolean;
begin
  return (exists l : lane_t do
      (lane[l].snapshot.valid & lane[l].snapshot.kind = MacResult & lane[l].snapshot.node = n)
    | (lane[l].result.valid & lane[l].result.kind = MacResult & lane[l].result.node = n)
  end)
  | (parked.valid & parked.node = n);
end;

function lanes_hold_results() : boolean;
begin
  return exists l : lane_t do
      (lane[l].snapshot.valid & lane[l].snapshot.kind = MacResult)
    | (lane[l].result.valid & lane[l].result.kind = MacResult)
  end;
end;

-- Only the snapshot part of the lane rule is checked at issue, as in the
-- logic.  That the previous result leaves in time rests on the spacing, and
-- the "hash result lost" assertion checks it.
function lane_ready(l : lane_t) : boolean;
begin
  return !lane[l].snapshot.valid | lane[l].snapshot.timer <= 4;
end;

function mac_ready(p : part_t) : boolean;
begin
  return p.valid & p.kind = MacResult & p.timer = 0 & p.pad_valid & !p.park;
end;

function any_mac_ready() : boolean;
begin
  return (exists l : lane_t do mac_ready(lane[l].result) end) | parked.valid & parked.pad_valid;
end;

-- A pad is held until it meets its hash, which forms the MAC.
function pad_held(d : lane_state_t) : boolean;
begin
  return (d.snapshot.valid & d.snapshot.pad_valid)
       | (d.result.valid & d.result.pad_valid & d.result.timer > 0);
end;

procedure clear_part(var p : part_t);
begin
  p.valid := false;
  undefine p.kind;
  undefine p.node;
  undefine p.set;
  undefine p.way;
  undefine p.content;
  undefine p.stored;
  undefine p.timer;
  undefine p.pad_valid;
  undefine p.pad;
  undefine p.park;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.node;
  undefine s.level;
  undefine s.set;
  undefine s.hit;
  undefine s.way;
  undefine s.lane;
  undefine s.line;
end;

procedure clear_keystream(var k : keystream_t);
begin
  k.valid := false;
  undefine k.node;
  undefine k.counter;
  undefine k.to_parked;
  undefine k.lane;
end;

procedure clear_port_request(var r : port_request_t);
begin
  r.valid := false;
  undefine r.write;
  undefine r.node;
  undefine r.data;
end;

procedure clear_handler();
begin
  handler.state := Idle;
  undefine handler.stop_level;
  undefine handler.level;
  undefine handler.counter;
  undefine handler.fill;
  undefine handler.way;
  undefine handler.victim;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

function walk_node() : node_t;
begin
  if walk.active then
    return node_at(walk.leaf, walk.level);
  endif;
  return queued.leaf;
end;

function walk_can_issue() : boolean;
begin
  if gap != 0 | sweeping then
    return false;
  endif;
  if walk.active then
    if walk.stopped | walk.level > TOP_LEVEL then
      return false;
    endif;
  elsif !queued.valid then
    return false;
  endif;
  return lane_ready(turn) & !mac_pending(walk_node());
end;

function handler_can_issue() : boolean;
begin
  return handler.state = Probing | handler.state = VictimProbe;
end;

function dirty_line_exists() : boolean;
begin
  return exists s : set_t do exists w : way_t do
    w <= last_way(s) & cache[s][w].valid & cache[s][w].dirty
  end end;
end;

function passes_in_flight() : boolean;
begin
  return s3.valid | s4.valid | s5.valid;
end;

function lanes_empty() : boolean;
begin
  return forall l : lane_t do !lane[l].snapshot.valid & !lane[l].result.valid end;
end;

function sweep_can_begin() : boolean;
begin
  return !sweeping & !walk.active & !queued.valid & handler.state = Idle
         & lanes_empty() & !parked.valid & dirty_line_exists() & !passes_in_flight();
end;

-- One sweep probe at a time, each with the node port free for its write-back
function sweep_can_issue() : boolean;
begin
  return sweeping & !passes_in_flight() & dirty_line_exists() & !port_request.valid;
end;

function read_stage(kind : pass_kind_t; l : leaf_t; level : level_t) : stage_t;
var s : stage_t;
    n : node_t;
begin
  n := node_at(l, level);
  s.valid := true;
  s.kind  := kind;
  s.leaf  := l;
  s.node  := n;
  s.level := level;
  s.set   := set_of(n);
  s.hit   := present(n);
  if kind = WalkPass then
    s.lane := turn;
  else
    undefine s.lane;
  endif;
  if s.hit then
    s.way := way_of(n);
  else
    s.way := victim_way(s.set);
  endif;
  s.line := cache[s.set][s.way];
  if !s.line.valid then
    undefine s.line.dirty;
    undefine s.line.tag;
    undefine s.line.data;
  endif;
  return s;
end;

function sweep_stage() : stage_t;
var s : stage_t;
begin
  clear_stage(s);
  for t : set_t do
    for w : way_t do
      if !s.valid & w <= last_way(t) then
        if cache[t][w].valid & cache[t][w].dirty then
          s.valid := true;
          s.kind  := SweepPass;
          s.node  := cache[t][w].tag;
          s.level := level_of(cache[t][w].tag);
          s.set   := t;
          s.hit   := true;
          s.way   := w;
          s.line  := cache[t][w];
        endif;
      endif;
    endfor;
  endfor;
  return s;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      cache[s][w].valid := false;
      undefine cache[s][w].dirty;
      undefine cache[s][w].tag;
      undefine cache[s][w].data;
    endfor;
    lru[s] := 0;
  endfor;
  root[0] := 0;
  root[1] := 0;
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  for l : lane_t do
    clear_part(lane[l].snapshot);
    clear_part(lane[l].result);
  endfor;
  turn := 0;
  clear_part(parked);
  for a : age_t do
    clear_keystream(keystream[a]);
  endfor;
  top_request.valid := false;
  undefine top_request.node;
  undefine top_request.lane;
  undefine top_request.delay;
  walk.active := false;
  undefine walk.leaf;
  undefine walk.level;
  undefine walk.stopped;
  gap := 0;
  clear_handler();
  sweeping := false;
  queued.valid := false;
  undefine queued.leaf;
  clear_port_request(port_request);
  outstanding := false;
  clear_port_request(pending_read);
  for n : node_t do
    memory[n] := zero_data();
    owed[n] := false;
  endfor;
  for l : leaf_t do
    version[l] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
--
-- Inputs chosen freely each cycle: a line for one leaf, ENABLE low (the
-- sweep begins if it can), and whether the memory controller answers.
-- Nothing looks at the queued line while a walk is active, so a line
-- arrives only outside a walk or in the cycle its walk ends.  An earlier
-- arrival would add states and no behaviour.

function line_may_arrive() : boolean;
begin
  return !queued.valid
         & (!walk.active | (s5.valid & s5.kind = WalkPass & s5.hit & s5.level = TOP_LEVEL));
end;

ruleset arrive : arrive_t; sweep : boolean; port : boolean do
rule "cycle"
  (arrive = LEAVES | line_may_arrive())
  & (!sweep | sweep_can_begin())
  & (!port | pending_read.valid)
==>
var
  old_lane      : array [lane_t] of lane_state_t;
  old_s4        : stage_t;
  old_handler   : handler_t;
  new_s3        : stage_t;
  new_s5        : stage_t;
  request       : keystream_t;
  requests      : 0..3;
  operations    : 0..4;
  s5_write      : boolean;
  install_write : boolean;
  mac_write     : boolean;
  walk_read     : boolean;
  handler_read  : boolean;
  sweep_read    : boolean;
  probe_event   : boolean;
  fill_event    : boolean;
  fill_passed   : boolean;
  response      : boolean;
  l_new         : lane_t;
  n             : node_t;
  p             : part_t;
  found         : boolean;
begin
  old_lane    := lane;
  old_s4      := s4;
  old_handler := handler;
  clear_stage(new_s3);
  clear_stage(new_s5);
  clear_keystream(request);
  requests    := 0;
  operations  := 0;
  probe_event := false;
  fill_event  := false;
  fill_passed := false;
  response    := false;

  -- Macro arbitration
  s5_write      := s5.valid & s5.kind = WalkPass & s5.hit;
  install_write := !s5_write & handler.state = Installing;
  walk_read     := !s5_write & handler.state != Installing & walk_can_issue();
  handler_read  := !s5_write & handler.state != Installing & !walk_read
                   & handler_can_issue();
  sweep_read    := !s5_write & handler.state != Installing & !walk_read & !handler_read
                   & sweep_can_issue();
  mac_write     := !s5_write & handler.state != Installing
                   & !walk_read & !handler_read & !sweep_read & any_mac_ready();

  -- Sweep begins and ends
  if sweep then
    sweeping := true;
  elsif sweeping & !passes_in_flight() & !dirty_line_exists() then
    sweeping := false;
  endif;

  -- S2 reads, before any write of this cycle
  if walk_read then
    operations := operations + 1;
    if walk.active then
      new_s3 := read_stage(WalkPass, walk.leaf, walk.level);
    else
      new_s3 := read_stage(WalkPass, queued.leaf, 0);
    endif;
    if !walk.active then
      walk.active  := true;
      walk.leaf    := queued.leaf;
      walk.level   := 0;
      walk.stopped := false;
      queued.valid := false;
      undefine queued.leaf;
    endif;
    walk.level := walk.level + 1;
    gap := PASS_GAP - 1;
    turn := (turn + 1) % NUM_MULTIPLIERS;
  elsif gap != 0 then
    gap := gap - 1;
  endif;
  if handler_read then
    operations := operations + 1;
    new_s3 := read_stage(ProbePass, walk.leaf, handler.level);
    if handler.state = Probing then
      handler.state := ProbeWait;
    else
      handler.state := VictimWait;
    endif;
  endif;
  if sweep_read then
    operations := operations + 1;
    new_s3 := sweep_stage();
  endif;

  -- S5 counter write
  if s5_write then
    operations := operations + 1;
    cache[s5.set][s5.way] := s5.line;
    cache[s5.set][s5.way].dirty := true;
    if last_way(s5.set) = 1 then
      lru[s5.set] := 1 - s5.way;
    endif;
  endif;

  -- Install write
  if install_write then
    operations := operations + 1;
    cache[set_of(node_at(walk.leaf, handler.level))][handler.way].valid := true;
    cache[set_of(node_at(walk.leaf, handler.level))][handler.way].dirty := false;
    cache[set_of(node_at(walk.leaf, handler.level))][handler.way].tag
      := node_at(walk.leaf, handler.level);
    cache[set_of(node_at(walk.leaf, handler.level))][handler.way].data := handler.fill;
    if last_way(set_of(node_at(walk.leaf, handler.level))) = 1 then
      lru[set_of(node_at(walk.leaf, handler.level))] := 1 - handler.way;
    endif;
  endif;

  -- MAC write: the parked register, lane 0, then lane 1
  if mac_write then
    operations := operations + 1;
    if parked.valid & parked.pad_valid then
      p := parked;
      clear_part(parked);
    else
      found := false;
      for l : lane_t do
        if !found & mac_ready(old_lane[l].result) then
          p := old_lane[l].result;
          clear_part(lane[l].result);
          found := true;
        endif;
      endfor;
    endif;
    assert cache[p.set][p.way].valid & cache[p.set][p.way].tag = p.node
      "MAC write lands on another node";
    cache[p.set][p.way].dirty             := true;
    cache[p.set][p.way].data.content.high := p.content.high;
    cache[p.set][p.way].data.mac.low      := p.content.low;
    cache[p.set][p.way].data.mac.high     := p.content.high;
    cache[p.set][p.way].data.mac.counter  := p.pad;
    owed[p.node] := false;
  endif;

  assert operations <= 1 "two macro operations in one cycle";

  -- Lanes: feed, hash, fill checks, parking
  for l : lane_t do
    if lane[l].result.valid then
      if lane[l].result.timer > 0 then
        lane[l].result.timer := lane[l].result.timer - 1;
      elsif lane[l].result.kind = FillCheck & lane[l].result.pad_valid then
        fill_event  := true;
        fill_passed := lane[l].result.stored.low = lane[l].result.content.low
                     & lane[l].result.stored.high = lane[l].result.content.high
                     & lane[l].result.stored.counter = lane[l].result.pad;
        clear_part(lane[l].result);
      elsif lane[l].result.kind = MacResult & lane[l].result.park then
        assert !parked.valid "parked register overwritten";
        parked := lane[l].result;
        parked.park := false;
        clear_part(lane[l].result);
      endif;
    endif;
    if lane[l].snapshot.valid then
      if lane[l].snapshot.timer = 1 then
        assert !lane[l].result.valid "hash result lost";
        lane[l].result := lane[l].snapshot;
        lane[l].result.timer := HASH_TAIL - 1;
        clear_part(lane[l].snapshot);
      else
        lane[l].snapshot.timer := lane[l].snapshot.timer - 1;
      endif;
    endif;
  endfor;

  -- Pads: a lane gives each pad to its write-back node if that one lacks a
  -- pad, else to its snapshot, so pads must arrive in node order.
  if keystream[KS_LATENCY].valid then
    n := keystream[KS_LATENCY].node;
    if keystream[KS_LATENCY].to_parked then
      assert parked.valid & parked.node = n & !parked.pad_valid "pad for the parked register misaligned";
      parked.pad_valid := true;
      parked.pad := keystream[KS_LATENCY].counter;
    else
      l_new := keystream[KS_LATENCY].lane;
      if PAD_REGISTERS = 1 then
        assert !pad_held(old_lane[l_new]) "pad register still holds a pad";
      endif;
      if lane[l_new].result.valid & !lane[l_new].result.pad_valid then
        assert lane[l_new].result.node = n "pad given to another node";
        lane[l_new].result.pad_valid := true;
        lane[l_new].result.pad := keystream[KS_LATENCY].counter;
      elsif lane[l_new].snapshot.valid & !lane[l_new].snapshot.pad_valid then
        assert lane[l_new].snapshot.node = n "pad given to another node";
        lane[l_new].snapshot.pad_valid := true;
        lane[l_new].snapshot.pad := keystream[KS_LATENCY].counter;
      else
        error "pad arrives at a lane with no node to take it";
      endif;
    endif;
  endif;

  -- S5 of a walk pass that hits: snapshot, versions, pads, root
  if s5_write then
    assert !lane[s5.lane].snapshot.valid "snapshot register busy at S5";
    p.valid     := true;
    p.kind      := MacResult;
    p.node      := s5.node;
    p.set       := s5.set;
    p.way       := s5.way;
    p.content   := s5.line.data.content;
    undefine p.stored;
    p.timer     := FEED;
    p.pad_valid := false;
    undefine p.pad;
    p.park      := false;
    lane[s5.lane].snapshot := p;
    owed[s5.node] := true;

    if s5.level = 0 then
      assert s5.line.data.content.high = next_count(version[s5.leaf])
        "version out of order";
      version[s5.leaf] := s5.line.data.content.high;
    else
      n := node_at(s5.leaf, s5.level - 1);
      requests := requests + 1;
      request.valid   := true;
      request.node    := n;
      request.counter := child_counter(s5.line.data, n);
      found := false;
      for l : lane_t do
        if (lane[l].snapshot.valid & lane[l].snapshot.kind = MacResult & lane[l].snapshot.node = n)
           | (lane[l].result.valid & lane[l].result.kind = MacResult & lane[l].result.node = n) then
          request.to_parked := false;
          request.lane := l;
          found := true;
        endif;
      endfor;
      if !found then
        assert parked.valid & parked.node = n "pad requested for a result that is gone";
        request.to_parked := true;
        undefine request.lane;
      endif;
    endif;

    if s5.level = TOP_LEVEL then
      root[s5.node - LEAVES] := next_count(root[s5.node - LEAVES]);
      top_request.valid := true;
      top_request.node  := s5.node;
      top_request.lane  := s5.lane;
      top_request.delay := ROOT_REQUEST - 1;
      walk.active := false;
      undefine walk.leaf;
      undefine walk.level;
      undefine walk.stopped;
    endif;
  endif;

  -- S5 of a walk pass that misses: stop the walk, park the result below
  if s5.valid & s5.kind = WalkPass & !s5.hit then
    walk.stopped := true;
    walk.level   := s5.level;
    handler.state      := Draining;
    handler.stop_level := s5.level;
    if s5.level > 0 then
      n := node_at(s5.leaf, s5.level - 1);
      found := false;
      for l : lane_t do
        if lane[l].snapshot.valid & lane[l].snapshot.kind = MacResult & lane[l].snapshot.node = n then
          lane[l].snapshot.park := true;
          found := true;
        elsif lane[l].result.valid & lane[l].result.kind = MacResult & lane[l].result.node = n then
          lane[l].result.park := true;
          found := true;
        endif;
      endfor;
      assert found "result to park is gone";
    endif;
  endif;

  -- Pad for the top node, on the port ROOT_REQUEST cycles after its S5
  if top_request.valid then
    if top_request.delay = 0 then
      requests := requests + 1;
      request.valid     := true;
      request.node      := top_request.node;
      request.counter   := root[top_request.node - LEAVES];
      request.to_parked := false;
      request.lane      := top_request.lane;
      top_request.valid := false;
      undefine top_request.node;
      undefine top_request.lane;
      undefine top_request.delay;
    else
      top_request.delay := top_request.delay - 1;
    endif;
  endif;

  -- S5 of a sweep probe: write back and clean
  if s5.valid & s5.kind = SweepPass then
    assert !port_request.valid "sweep write-back finds the port busy";
    assert !mac_pending(s5.node) "sweep of a node with a MAC write outstanding";
    port_request.valid := true;
    port_request.write := true;
    port_request.node  := s5.node;
    port_request.data  := s5.line.data;
    cache[s5.set][s5.way].dirty := false;
  endif;

  -- S4: compare and increment
  if old_s4.valid then
    if old_s4.kind = WalkPass then
      new_s5 := old_s4;
      if old_s4.hit then
        if old_s4.level = 0 then
          new_s5.line.data.content.high := next_count(old_s4.line.data.content.high);
        else
          n := node_at(old_s4.leaf, old_s4.level - 1);
          if child_in_high(n) then
            new_s5.line.data.content.high := next_count(old_s4.line.data.content.high);
          else
            new_s5.line.data.content.low := next_count(old_s4.line.data.content.low);
          endif;
        endif;
      else
        undefine new_s5.way;
        undefine new_s5.lane;
        undefine new_s5.line;
      endif;
    elsif old_s4.kind = ProbePass then
      probe_event := true;
    else
      new_s5 := old_s4;
    endif;
  endif;

  -- Node port and memory controller
  if port_request.valid then
    if port_request.write then
      memory[port_request.node] := port_request.data;
    else
      assert !outstanding "second read outstanding";
      outstanding := true;
      pending_read := port_request;
      pending_read.data := memory[port_request.node];
    endif;
    clear_port_request(port_request);
  endif;
  if port then
    if handler.state != Waiting then
      error "response that no read expects";
    endif;
    response := true;
  endif;

  -- Miss handler
  switch old_handler.state
  case Draining:
    if !lanes_hold_results() then
      if handler.stop_level < TOP_LEVEL then
        handler.state := Probing;
        handler.level := handler.stop_level + 1;
      else
        handler.state   := Step;
        handler.level   := TOP_LEVEL;
        handler.counter := root[node_at(walk.leaf, TOP_LEVEL) - LEAVES];
      endif;
    endif;
  case ProbeWait:
    if probe_event then
      if old_s4.hit then
        handler.counter := child_counter(old_s4.line.data, node_at(walk.leaf, old_s4.level - 1));
        handler.level   := old_s4.level - 1;
        handler.state   := Step;
      elsif old_s4.level < TOP_LEVEL then
        handler.level := old_s4.level + 1;
        handler.state := Probing;
      else
        handler.counter := root[old_s4.node - LEAVES];
        handler.level   := old_s4.level;
        handler.state   := Step;
      endif;
    endif;
  case Step:
    if handler.counter = 0 then
      handler.fill  := zero_data();
      handler.state := VictimProbe;
    else
      handler.state := Reading;
    endif;
  case Reading:
    if !port_request.valid & !outstanding then
      n := node_at(walk.leaf, handler.level);
      assert !present(n) "read of a present node";
      port_request.valid := true;
      port_request.write := false;
      port_request.node  := n;
      undefine port_request.data;
      handler.state := Waiting;
    endif;
  case Waiting:
    if response then
      n := node_at(walk.leaf, handler.level);
      assert pending_read.node = n "response paired with another read";
      handler.fill := pending_read.data;
      clear_port_request(pending_read);
      outstanding := false;
      assert !lane[0].snapshot.valid & !lane[0].result.valid "fill check finds its lane busy";
      p.valid     := true;
      p.kind      := FillCheck;
      p.node      := n;
      p.set       := set_of(n);
      undefine p.way;
      p.content   := handler.fill.content;
      p.stored    := handler.fill.mac;
      p.timer     := FEED;
      p.pad_valid := false;
      undefine p.pad;
      p.park      := false;
      lane[0].snapshot := p;
      requests := requests + 1;
      request.valid     := true;
      request.node      := n;
      request.counter   := handler.counter;
      request.to_parked := false;
      request.lane      := 0;
      handler.state := Checking;
    endif;
  case Checking:
    if fill_event then
      assert fill_passed "fill check fails on a correct tree";
      handler.state := VictimProbe;
    endif;
  case VictimWait:
    if probe_event then
      assert !old_s4.hit "install of a present node";
      handler.way := old_s4.way;
      if old_s4.line.valid then
        if old_s4.line.dirty then
          handler.victim := old_s4.line;
          handler.state  := WritingBack;
        else
          handler.state := Installing;
        endif;
      else
        handler.state := Installing;
      endif;
    endif;
  case WritingBack:
    if !port_request.valid then
      assert !mac_pending(handler.victim.tag) "eviction of a node with a MAC write outstanding";
      port_request.valid := true;
      port_request.write := true;
      port_request.node  := handler.victim.tag;
      port_request.data  := handler.victim.data;
      undefine handler.victim;
      handler.state := Installing;
    endif;
  case Installing:
    if install_write then
      if handler.level > handler.stop_level then
        handler.counter := child_counter(handler.fill, node_at(walk.leaf, handler.level - 1));
        handler.level   := handler.level - 1;
        undefine handler.fill;
        undefine handler.way;
        handler.state   := Step;
      else
        walk.stopped := false;
        clear_handler();
      endif;
    endif;
  endswitch;

  -- Keystream port
  assert requests <= 1 "two keystream requests in one cycle";
  for a := KS_LATENCY - 1 to 1 by -1 do
    keystream[a + 1] := keystream[a];
  endfor;
  keystream[1] := request;

  -- Drain port
  if arrive != LEAVES then
    queued.valid := true;
    queued.leaf  := arrive;
  endif;

  -- Pipeline registers
  s5 := new_s5;
  s4 := s3;
  s3 := new_s3;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "never two ways with one tag"
  forall s : set_t do
    (cache[s][0].valid & cache[s][1].valid) -> cache[s][0].tag != cache[s][1].tag
  end;

invariant "MAC fresh unless a write is owed"
  forall n : node_t do
    (parent_counter(n) != 0 & !owed[n]) -> mac_fresh(n)
  end;

invariant "line with a MAC write outstanding is dirty"
  forall n : node_t do
    (mac_pending(n) & present(n)) -> cache[set_of(n)][way_of(n)].dirty
  end;

invariant "at most one read in flight"
  !(pending_read.valid & port_request.valid & !port_request.write);

liveness "walks finish and every MAC is written"
  !walk.active & (forall n : node_t do !owed[n] end);

-- ----------------------------------------------------------------------------
-- Reached cases
-- ----------------------------------------------------------------------------

cover "result parked"             parked.valid;
cover "parked result gets its pad" parked.valid & parked.pad_valid;
cover "node read"                 handler.state = Waiting;
cover "fill check"                handler.state = Checking;
cover "dirty victim written back" handler.state = WritingBack;
cover "handler waits for lanes"   handler.state = Draining & lanes_hold_results();
cover "next walk held"            !walk.active & queued.valid & mac_pending(queued.leaf);
cover "sweep probe in flight"     s5.valid & s5.kind = SweepPass;
cover "lane holds two results"    exists l : lane_t do
                                    lane[l].snapshot.valid & lane[l].result.valid
                                  end;
cover "result waits for its pad"  exists l : lane_t do
                                    lane[l].result.valid & lane[l].result.timer = 0
                                    & !lane[l].result.pad_valid & !lane[l].result.park
                                  end;
cover "pad waits for its result"  exists l : lane_t do
                                    lane[l].snapshot.valid & lane[l].snapshot.pad_valid
                                  end;
cover "line waits for the sweep"  sweeping & queued.valid;
cover "MAC write waits for a read" any_mac_ready() & walk_can_issue()
                                  & !(s5.valid & s5.kind = WalkPass & s5.hit);
cover "pad waits in its register"  exists l : lane_t do pad_held(lane[l]) & lane[l].result.valid end;
