-- ============================================================================
-- node_messages.m  Node port messages against counter-cache lines
-- ============================================================================
--
-- Three child nodes share one set of two ways, so every third distinct walk
-- evicts.  Their parent's counters sit in flops here, as the root does in the
-- block.  Each copy of a node carries one bit, current or stale.  Every update
-- and every core reset makes the other copies stale, and a fill check passes
-- exactly when the copy that it reads is current.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NODES       : 3;
  WAYS        : 2;
  QUEUE_DEPTH : 2;
  RESETS      : 2;

type
  node_t    : 0..NODES-1;
  way_t     : 0..WAYS-1;
  queue_t   : 0..QUEUE_DEPTH-1;
  fill_t    : 0..QUEUE_DEPTH;
  budget_t  : 0..RESETS;

  data_t : boolean;

  line_state_t : enum { Invalid, Clean, Dirty, WritingBack, Filling };

  line_t : record
    state : line_state_t;
    tag   : node_t;
    data  : data_t;
  end;

  handler_state_t : enum { Idle, Reading, Waiting, Evicting, WritingVictim, Installing };

  handler_t : record
    state : handler_state_t;
    node  : node_t;
    way   : way_t;
    fill  : data_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    node  : node_t;
    data  : data_t;
  end;

  response_t : record
    valid : boolean;
    node  : node_t;
    data  : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  line        : array [way_t] of line_t;
  lru         : way_t;
  written     : array [node_t] of boolean;
  handler     : handler_t;
  request     : request_t;
  outstanding : boolean;

  queue       : array [queue_t] of request_t;
  queue_count : fill_t;
  response    : response_t;
  memory      : array [node_t] of data_t;

  resets_left : budget_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function present(n : node_t) : boolean;
begin
  return exists w : way_t do
    (line[w].state = Clean | line[w].state = Dirty) & line[w].tag = n
  end;
end;

function way_of(n : node_t) : way_t;
begin
  for w : way_t do
    if (line[w].state = Clean | line[w].state = Dirty) & line[w].tag = n then
      return w;
    endif;
  endfor;
  error "way_of on an absent node";
end;

function reads_in_flight() : fill_t;
var count : fill_t;
begin
  count := 0;
  for q : queue_t do
    if q < queue_count then
      if !queue[q].write then
        count := count + 1;
      endif;
    endif;
  endfor;
  if response.valid then
    count := count + 1;
  endif;
  return count;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.write;
  undefine request.node;
  undefine request.data;
end;

procedure clear_handler();
begin
  handler.state := Idle;
  undefine handler.node;
  undefine handler.way;
  undefine handler.fill;
end;

procedure clear_response();
begin
  response.valid := false;
  undefine response.node;
  undefine response.data;
end;

procedure clear_queue();
begin
  for q : queue_t do
    queue[q].valid := false;
    undefine queue[q].write;
    undefine queue[q].node;
    undefine queue[q].data;
  endfor;
  queue_count := 0;
end;

procedure touch(w : way_t);
begin
  lru := (w + 1) % WAYS;
end;

-- Every other copy of the node is stale after this.
procedure stale(n : node_t);
begin
  memory[n] := false;
  for q : queue_t do
    if q < queue_count then
      if queue[q].node = n & queue[q].write then
        queue[q].data := false;
      endif;
    endif;
  endfor;
  if request.valid then
    if request.write & request.node = n then
      request.data := false;
    endif;
  endif;
  if response.valid then
    if response.node = n then
      response.data := false;
    endif;
  endif;
end;

-- Leaf pass of a walk on a present node
procedure update(w : way_t);
var n : node_t;
begin
  n := line[w].tag;
  written[n] := true;
  line[w].data := true;
  line[w].state := Dirty;
  touch(w);
  stale(n);
end;

procedure core_reset();
begin
  for w : way_t do
    line[w].state := Invalid;
    undefine line[w].tag;
    undefine line[w].data;
  endfor;
  lru := 0;
  for n : node_t do
    written[n] := false;
    stale(n);
  endfor;
  clear_handler();
  clear_request();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  for w : way_t do
    line[w].state := Invalid;
    undefine line[w].tag;
    undefine line[w].data;
  endfor;
  lru := 0;
  for n : node_t do
    written[n] := false;
    memory[n] := false;
  endfor;
  clear_handler();
  clear_request();
  outstanding := false;
  clear_queue();
  clear_response();
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Walks
-- ----------------------------------------------------------------------------

ruleset n : node_t do

  rule "walk hits"
    handler.state = Idle & present(n)
  ==>
  begin
    update(way_of(n));
  end;

  rule "walk misses"
    handler.state = Idle & !present(n)
  ==>
  begin
    handler.node := n;
    if !written[n] then
      handler.fill  := true;
      handler.state := Evicting;
    else
      handler.state := Reading;
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Miss handler
-- ----------------------------------------------------------------------------

rule "issue read"
  handler.state = Reading & !request.valid & !outstanding
==>
begin
  assert !present(handler.node) "read of a present node";
  request.valid := true;
  request.write := false;
  request.node  := handler.node;
  undefine request.data;
  handler.state := Waiting;
end;

rule "choose victim"
  handler.state = Evicting
==>
var victim : way_t;
begin
  assert !present(handler.node) "install of a present node";
  victim := lru;
  for w : way_t do
    if line[w].state = Invalid then
      victim := w;
    endif;
  endfor;
  handler.way := victim;
  if line[victim].state = Dirty then
    line[victim].state := WritingBack;
    handler.state := WritingVictim;
  else
    line[victim].state := Filling;
    line[victim].tag   := handler.node;
    undefine line[victim].data;
    handler.state := Installing;
  endif;
end;

rule "write back victim"
  handler.state = WritingVictim & !request.valid
==>
begin
  assert line[handler.way].state = WritingBack "victim left its state";
  request.valid := true;
  request.write := true;
  request.node  := line[handler.way].tag;
  request.data  := line[handler.way].data;
  line[handler.way].state := Filling;
  line[handler.way].tag   := handler.node;
  undefine line[handler.way].data;
  handler.state := Installing;
end;

-- The install is followed at once by the resumed leaf pass, which now hits.
rule "install"
  handler.state = Installing
==>
begin
  assert line[handler.way].state = Filling "install into a line not being filled";
  line[handler.way].state := Clean;
  line[handler.way].data  := handler.fill;
  touch(handler.way);
  update(handler.way);
  clear_handler();
end;

-- ----------------------------------------------------------------------------
-- Flush sweep
-- ----------------------------------------------------------------------------

ruleset w : way_t do
  rule "flush line"
    handler.state = Idle & line[w].state = Dirty & !request.valid
  ==>
  begin
    request.valid := true;
    request.write := true;
    request.node  := line[w].tag;
    request.data  := line[w].data;
    line[w].state := Clean;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory controller
-- ----------------------------------------------------------------------------

rule "controller accepts"
  request.valid & queue_count < QUEUE_DEPTH
==>
begin
  if !request.write then
    assert !outstanding "second read outstanding";
    outstanding := true;
  endif;
  queue[queue_count] := request;
  queue_count := queue_count + 1;
  clear_request();
end;

-- A request completes once no older request to its address waits.  Reads
-- also wait for older reads, so responses stay in request order.
ruleset q : queue_t do
  rule "controller completes"
    q < queue_count
    & !(exists p : queue_t do p < q & queue[p].node = queue[q].node end)
    & (queue[q].write | (!response.valid
        & !(exists p : queue_t do p < q & !queue[p].write end)))
  ==>
  begin
    if queue[q].write then
      memory[queue[q].node] := queue[q].data;
    else
      response.valid := true;
      response.node  := queue[q].node;
      response.data  := memory[queue[q].node];
    endif;
    for p : queue_t do
      if p >= q & p + 1 < queue_count then
        queue[p] := queue[p + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    queue[queue_count].valid := false;
    undefine queue[queue_count].write;
    undefine queue[queue_count].node;
    undefine queue[queue_count].data;
  end;
end;

-- ----------------------------------------------------------------------------
-- Responses at the block
-- ----------------------------------------------------------------------------

rule "response"
  response.valid
==>
begin
  if !outstanding then
    error "response with no read outstanding";
  elsif handler.state = Waiting then
    assert response.node = handler.node "response paired with another read";
    assert written[handler.node] "read of a node never written";
    assert response.data "fill check fails on a correct tree";
    handler.fill  := response.data;
    handler.state := Evicting;
    outstanding := false;
    clear_response();
  elsif handler.state = Reading | handler.state = Idle
        | handler.state = Evicting | handler.state = WritingVictim
        | handler.state = Installing then
    -- Answer to a read issued before a core reset: dropped.
    outstanding := false;
    clear_response();
  endif;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

rule "core and memory controller reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
  outstanding := false;
  clear_queue();
  clear_response();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "never two ways with one tag"
  forall a : way_t do forall b : way_t do
    (a < b & line[a].state != Invalid & line[b].state != Invalid)
      -> line[a].tag != line[b].tag
  end end;

invariant "at most one read in flight"
  reads_in_flight() + (request.valid & !request.write ? 1 : 0) <= 1;

invariant "outstanding flag tracks the controller"
  outstanding = (reads_in_flight() = 1);

invariant "transient lines only under the handler"
  forall w : way_t do
    (line[w].state = WritingBack | line[w].state = Filling)
      -> (handler.state = WritingVictim | handler.state = Installing)
  end;

invariant "cached copy is current"
  forall w : way_t do
    (line[w].state = Clean | line[w].state = Dirty | line[w].state = WritingBack)
      -> line[w].data
  end;

invariant "an absent written node has a current copy below"
  forall n : node_t do
    (written[n] & !present(n) & !(handler.state = Installing & handler.node = n))
      -> (memory[n]
          | (exists q : queue_t do
               q < queue_count & queue[q].write & queue[q].node = n & queue[q].data end)
          | (request.valid & request.write & request.node = n & request.data)
          | (exists w : way_t do line[w].state = WritingBack & line[w].tag = n end))
  end;

invariant "read only of an absent node"
  (request.valid & !request.write) -> !present(request.node);

liveness "handler returns to idle"
  handler.state = Idle;
