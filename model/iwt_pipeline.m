-- ---------------------------------------------------------------------------
-- iwt_pipeline.m : line match and order lists, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Constants
-- ===========================================================================

const
  BANKS   : 2;
  ENTRIES : 2;
  NODES   : 3;
  QUEUES  : 2;
  LINES   : 3;

  -- A grant in the cycle in which its queue's row arrives must read the
  -- arriving node's row, or the nodes behind it are lost. Set to false to
  -- see the failing case.
  GRANT_READS_ARRIVING_ROW : true;

  -- An enqueue in the grant cycle makes the new head a non-tail, so its row
  -- must be read. Set to false to see the node lost.
  ENQUEUE_STARTS_READ      : true;

  -- An enqueue in the update cycle that looks at the queue as it was before
  -- the update loses its node. Set to false to see the failing case.
  ENQUEUE_SEES_UPDATE      : true;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  bank_t     : 0..BANKS-1;
  node_t     : 0..NODES-1;
  queue_t    : scalarset(QUEUES);
  line_t     : 0..LINES-1;
  response_t : 0..NODES;
  count_t    : 0..NODES;

  node_reg_t : record
    valid : boolean;
    node  : node_t;
  end;

  events_t : array[bank_t] of node_reg_t;

  stage_t : record
    valid : boolean;
    node  : node_t;
    line  : line_t;
    queue : queue_t;
  end;

  tracker_entry_t : record
    live       : boolean;
    line       : line_t;
    last       : boolean;
    pred_wait  : boolean;
    succ_valid : boolean;
    succ       : node_t;
    cleared    : boolean;
    reported   : boolean;
  end;

  queue_regs_t : record
    head_valid : boolean;
    head       : node_t;
    head_ready : boolean;
    succ_valid : boolean;
    succ       : node_t;
    succ_ready : boolean;
    tail       : node_t;
  end;

  candidate_t : record
    valid : boolean;
    queue : queue_t;
    node  : node_t;
  end;

  granted_t : record
    valid : boolean;
    bank  : bank_t;
  end;

  link_read_t : record
    valid : boolean;
    queue : queue_t;
    row   : node_t;
    tail  : node_t;
    data  : node_t;
  end;

  hardware_t : record
    -- Ingress
    free        : array[node_t] of boolean;
    ing         : stage_t;

    -- Banks
    b0          : stage_t;
    b1          : stage_t;
    tracker     : array[node_t] of tracker_entry_t;
    ready_out   : events_t;
    grant_bank  : node_reg_t;
    sram_out    : node_reg_t;
    ret         : node_reg_t;

    -- Order unit
    ready_in    : events_t;
    ready       : array[node_t] of boolean;
    queues      : array[queue_t] of queue_regs_t;
    link        : array[node_t] of node_t;
    candidate   : array[bank_t] of candidate_t;
    grant_top   : node_reg_t;
    granted     : granted_t;
    offered     : array[queue_t] of boolean;
    update_node : node_t;
    read_addr   : link_read_t;
    read_data   : link_read_t;
  end;

  -- Arrival order kept by the checker
  order_list_t : record
    count : count_t;
    nodes : array[0..NODES-1] of node_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  hw         : hardware_t;
  arrival    : array[queue_t] of order_list_t;
  ungranted  : array[node_t] of boolean;
  node_line  : array[node_t] of line_t;
  node_queue : array[node_t] of queue_t;
  older_line : array[node_t] of count_t;

-- ===========================================================================
-- Address map
-- ===========================================================================

-- Lines 0 and 2 are held in bank 0, which has nodes 0 and 1. Line 1 is held
-- in bank 1, which has node 2.
function bank_of_line(l : line_t) : bank_t;
begin
  if l = 1 then return 1; else return 0; end;
end;

function bank_of(n : node_t) : bank_t;
begin
  if n < ENTRIES then return 0; else return 1; end;
end;

-- ===========================================================================
-- Cycle inputs
-- ===========================================================================

function named(events : events_t; n : node_t) : boolean;
begin
  return events[bank_of(n)].valid & events[bank_of(n)].node = n;
end;

function is_candidate(q : queue_t) : boolean;
begin
  return exists b : bank_t do
    hw.candidate[b].valid & hw.candidate[b].queue = q
  end;
end;

-- The queue's candidate bit and the registered grant of its head's bank
function updating(q : queue_t) : boolean;
begin
  alias regs : hw.queues[q] do
    return hw.offered[q] & hw.granted.valid & regs.head_valid &
           bank_of(regs.head) = hw.granted.bank;
  end;
end;

function arriving(q : queue_t) : boolean;
begin
  return hw.read_data.valid & hw.read_data.queue = q;
end;

function enqueuing(q : queue_t) : boolean;
begin
  return hw.ing.valid & hw.ing.queue = q;
end;

-- Pick requests
function offers(q : queue_t) : boolean;
begin
  alias regs : hw.queues[q] do
    if updating(q) then
      return regs.succ_valid & regs.succ_ready;
    end;
    return regs.head_valid & regs.head_ready & !is_candidate(q);
  end;
end;

function offer_node(q : queue_t) : node_t;
begin
  if updating(q) then
    return hw.queues[q].succ;
  end;
  return hw.queues[q].head;
end;

function requests(b : bank_t; q : queue_t) : boolean;
begin
  return offers(q) & bank_of(offer_node(q)) = b;
end;

function event_offer(b : bank_t; q : queue_t) : boolean;
begin
  alias regs : hw.queues[q] do
    return hw.ready_in[b].valid & regs.head_valid &
           regs.head = hw.ready_in[b].node & !is_candidate(q) & !updating(q);
  end;
end;

function has_choice(b : bank_t) : boolean;
begin
  if exists p : queue_t do event_offer(b, p) end then
    return false;
  end;
  return exists p : queue_t do
    exists r : queue_t do p != r & requests(b, p) & requests(b, r) end
  end;
end;

-- A picker with two requests takes the pick. A queue offers one node, so
-- with two queues at most one picker has a choice. Without one the pick is
-- tied to the rule's own queue, so that no cycle is explored twice.
function pick_allowed(pick : queue_t; tied : queue_t) : boolean;
begin
  if exists b : bank_t do has_choice(b) end then
    return exists b : bank_t do has_choice(b) & requests(b, pick) end;
  end;
  return pick = tied;
end;

-- Grant rule of the order unit, with the bank's SRAM cycle rule
function eligible(b : bank_t) : boolean;
begin
  return hw.candidate[b].valid & !(hw.ing.valid & bank_of(hw.ing.node) = b);
end;

function any_eligible() : boolean;
begin
  return exists b : bank_t do eligible(b) end;
end;

-- Lines of the queue's grants between its update and the free. The free
-- comes before the line leaves the commit port, so the model releases at
-- least as often as the hardware.
function in_flight(q : queue_t) : boolean;
begin
  return (hw.grant_bank.valid & node_queue[hw.grant_bank.node] = q) |
         (hw.sram_out.valid & node_queue[hw.sram_out.node] = q) |
         (hw.ret.valid & node_queue[hw.ret.node] = q);
end;

function releases(q : queue_t) : boolean;
begin
  alias regs : hw.queues[q] do
    return regs.head_valid & !regs.head_ready & !in_flight(q) & !hw.offered[q];
  end;
end;

function any_free(l : line_t) : boolean;
begin
  return exists n : node_t do hw.free[n] & bank_of(n) = bank_of_line(l) end;
end;

-- One snoop response per cycle, for a live entry that is still waiting, and
-- the B1 choice only matters while B1 holds a write. The value NODES means
-- no response.
function inputs_allowed(b1_device : boolean; response : response_t) : boolean;
begin
  if b1_device & !hw.b1.valid then return false; end;
  if response < NODES then
    if !hw.tracker[response].live then return false; end;
    if hw.tracker[response].cleared then return false; end;
  end;
  return true;
end;

-- ===========================================================================
-- Checker
-- ===========================================================================

procedure check_grant(q : queue_t; n : node_t);
begin
  assert arrival[q].count > 0 & arrival[q].nodes[0] = n "grant out of queue order";
  assert older_line[n] = 0 "grant out of line order";
  for i := 0 to NODES - 1 do
    if i + 1 < arrival[q].count then
      arrival[q].nodes[i] := arrival[q].nodes[i + 1];
    end;
  end;
  arrival[q].count := arrival[q].count - 1;
  undefine arrival[q].nodes[arrival[q].count];

  ungranted[n] := false;
  for m : node_t do
    if ungranted[m] then
      if node_line[m] = node_line[n] then
        older_line[m] := older_line[m] - 1;
      end;
    end;
  end;
  undefine node_line[n];
  undefine older_line[n];
end;

-- An arriving row names the node after the row's own node
procedure check_successor(q : queue_t; row : node_t; data : node_t);
var found : boolean;
begin
  found := false;
  for i := 0 to NODES - 2 do
    if i + 1 < arrival[q].count then
      if arrival[q].nodes[i] = row & arrival[q].nodes[i + 1] = data then
        found := true;
      end;
    end;
  end;
  assert found "stale link row followed";
end;

-- ===========================================================================
-- Queue registers
-- ===========================================================================

procedure move_successor(var regs : queue_regs_t; ready : boolean);
begin
  if regs.succ_valid then
    regs.head := regs.succ;
    regs.head_ready := regs.succ_ready | ready;
  else
    regs.head_valid := false;
    undefine regs.head;
    undefine regs.head_ready;
    undefine regs.tail;
  end;
  regs.succ_valid := false;
  undefine regs.succ;
  undefine regs.succ_ready;
end;

procedure place(var regs : queue_regs_t; n : node_t; coming : boolean);
begin
  if !regs.head_valid then
    regs.head_valid := true;
    regs.head := n;
    regs.head_ready := false;
  elsif !regs.succ_valid & !coming then
    regs.succ_valid := true;
    regs.succ := n;
    regs.succ_ready := false;
  end;
  regs.tail := n;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- Every register is loaded from the values before the edge, held in now.
-- The cycle's decisions are taken from hw before any register is written.
procedure clock(grant : boolean; grant_bank : bank_t;
                pick_queue : queue_t;
                alloc : boolean; alloc_queue : queue_t; alloc_line : line_t;
                b1_device : boolean; response : response_t);
var now        : hardware_t;
var update     : array[queue_t] of boolean;
var arrive     : array[queue_t] of boolean;
var enqueue    : array[queue_t] of boolean;
var candidate  : array[queue_t] of boolean;
var pick       : array[bank_t] of candidate_t;
var next       : node_t;
var next_valid : boolean;
var read       : boolean;
var ready      : boolean;
var coming     : boolean;
var hit        : boolean;
var hit_node   : node_t;
var new_node   : node_t;
var picked     : boolean;
var q          : queue_t;
var n          : node_t;
begin
  -- Cycle decisions
  for p : queue_t do
    update[p] := updating(p);
    arrive[p] := arriving(p);
    enqueue[p] := enqueuing(p);
    candidate[p] := is_candidate(p);
    assert update[p] = (hw.grant_top.valid & node_queue[hw.grant_top.node] = p)
           "update of a queue that was not granted";
    if releases(p) then
      assert ungranted[hw.queues[p].head] "release for a granted head";
    end;
  end;

  assert !(has_choice(0) & has_choice(1)) "two pickers with a choice";
  for b : bank_t do
    undefine pick[b];
    pick[b].valid := false;
    for p : queue_t do
      if event_offer(b, p) then
        assert !pick[b].valid "one event names two heads";
        pick[b].valid := true;
        pick[b].queue := p;
        pick[b].node := hw.ready_in[b].node;
      end;
    end;
    if !pick[b].valid then
      for p : queue_t do
        if requests(b, p) & (p = pick_queue | !has_choice(b)) then
          pick[b].valid := true;
          pick[b].queue := p;
          pick[b].node := offer_node(p);
        end;
      end;
    end;
  end;
  if pick[0].valid & pick[1].valid then
    assert pick[0].queue != pick[1].queue "one queue picked in two banks";
  end;

  now := hw;

  -- Row arrival, checked before this cycle's grant takes its head
  if now.read_data.valid then
    q := now.read_data.queue;
    assert !update[q] "row arrives in an update cycle";
    check_successor(q, now.read_data.row, now.read_data.data);
  end;

  -- Grant
  undefine hw.grant_top;
  hw.grant_top.valid := false;
  undefine hw.granted;
  hw.granted.valid := false;
  undefine hw.update_node;
  undefine hw.read_addr;
  hw.read_addr.valid := false;
  if grant then
    q := now.candidate[grant_bank].queue;
    n := now.candidate[grant_bank].node;
    alias regs : now.queues[q] do
      assert regs.head_valid & regs.head = n "candidate head moved before its grant";
      check_grant(q, n);
      hw.grant_top.valid := true;
      hw.grant_top.node := n;
      hw.granted.valid := true;
      hw.granted.bank := grant_bank;

      -- Node that becomes the head at the update, and the read of its row
      next_valid := true;
      if regs.succ_valid then
        next := regs.succ;
        read := regs.succ != regs.tail | (ENQUEUE_STARTS_READ & enqueue[q]);
      elsif arrive[q] then
        next := now.read_data.data;
        read := GRANT_READS_ARRIVING_ROW &
                (next != now.read_data.tail | (ENQUEUE_STARTS_READ & enqueue[q]));
      elsif enqueue[q] then
        next := now.ing.node;
        read := false;
      else
        next_valid := false;
        read := false;
      end;

      if next_valid then
        hw.update_node := next;
      end;
      if read then
        hw.read_addr.valid := true;
        hw.read_addr.queue := q;
        hw.read_addr.row := next;
      end;
    end;
  end;
  hw.offered := candidate;

  -- Link row read, one edge after the grant. A row written at the same edge
  -- is read with its old value.
  undefine hw.read_data;
  hw.read_data.valid := false;
  if now.read_addr.valid then
    assert !isundefined(now.link[now.read_addr.row]) "unwritten link row read";
    hw.read_data.valid := true;
    hw.read_data.queue := now.read_addr.queue;
    hw.read_data.row := now.read_addr.row;
    hw.read_data.data := now.link[now.read_addr.row];
  end;

  -- Head and successor registers
  for p : queue_t do
    alias regs : hw.queues[p] do
      if regs.head_valid then
        if named(now.ready_in, regs.head) then
          regs.head_ready := true;
        end;
      end;

      if arrive[p] then
        n := now.read_data.data;
        regs.succ_valid := true;
        regs.succ := n;
        regs.succ_ready := now.ready[n] | named(now.ready_in, n);
      end;

      -- The new head's ready bit comes from the update node, because events
      -- are not compared against the successor register.
      ready := false;
      if update[p] & now.queues[p].succ_valid then
        assert now.update_node = now.queues[p].succ "update node is not the successor";
        ready := now.ready[now.update_node] | named(now.ready_in, now.update_node);
      end;

      if update[p] & ENQUEUE_SEES_UPDATE then
        move_successor(regs, ready);
      end;

      if enqueue[p] then
        n := now.ing.node;
        arrival[p].nodes[arrival[p].count] := n;
        arrival[p].count := arrival[p].count + 1;
        if now.queues[p].head_valid then
          hw.link[now.queues[p].tail] := n;
        end;
        coming := now.read_addr.valid & now.read_addr.queue = p;
        place(regs, n, coming);
      end;

      if update[p] & !ENQUEUE_SEES_UPDATE then
        move_successor(regs, ready);
      end;
    end;
  end;

  -- Tail registered with the read, as it stands in the arrival cycle
  if hw.read_data.valid then
    hw.read_data.tail := hw.queues[hw.read_data.queue].tail;
  end;

  -- Pick registers
  hw.candidate := pick;

  -- Ready table
  for b : bank_t do
    alias event : now.ready_in[b] do
      if event.valid then
        assert ungranted[event.node] "ready event for a node in no queue";
        assert !now.ready[event.node] "second ready event for one node";
        hw.ready[event.node] := true;
      end;
    end;
  end;
  -- A granted node keeps its bit until the node is enqueued again
  if now.ing.valid then
    hw.ready[now.ing.node] := false;
  end;
  hw.ready_in := now.ready_out;

  -- Allocation of the lowest free entry of the line's bank
  undefine hw.ing;
  hw.ing.valid := false;
  if alloc then
    picked := false;
    for m : node_t do
      if !picked & now.free[m] & bank_of(m) = bank_of_line(alloc_line) then
        picked := true;
        new_node := m;
      end;
    end;
    assert picked "allocation without a free entry";
    hw.free[new_node] := false;
    hw.ing.valid := true;
    hw.ing.node := new_node;
    hw.ing.line := alloc_line;
    hw.ing.queue := alloc_queue;

    older_line[new_node] := 0;
    for m : node_t do
      if ungranted[m] then
        if node_line[m] = alloc_line then
          older_line[new_node] := older_line[new_node] + 1;
        end;
      end;
    end;
    ungranted[new_node] := true;
    node_line[new_node] := alloc_line;
    node_queue[new_node] := alloc_queue;
  end;

  -- Bank input stages
  hw.b0 := now.ing;
  hw.b1 := now.b0;

  -- Bank grant register, line SRAM read, return and free
  hw.grant_bank := now.grant_top;
  hw.sram_out := now.grant_bank;
  hw.ret := now.sram_out;
  if now.ret.valid then
    hw.free[now.ret.node] := true;
    undefine node_queue[now.ret.node];
  end;

  if now.b1.valid & now.grant_bank.valid then
    assert bank_of(now.b1.node) != bank_of(now.grant_bank.node)
           "line SRAM read and write in one cycle";
  end;

  -- Grant in the bank, ahead of a line match in the same cycle
  if now.grant_bank.valid then
    alias t : now.tracker[now.grant_bank.node] do
      assert t.live & !t.pred_wait & t.cleared "grant for an entry that is not ready";
      if t.succ_valid then
        hw.tracker[t.succ].pred_wait := false;
      end;
    end;
    undefine hw.tracker[now.grant_bank.node];
    hw.tracker[now.grant_bank.node].live := false;
  end;

  -- Snoop response
  if response < NODES then
    hw.tracker[response].cleared := true;
  end;

  -- Stage B1: line match over live last writers, classification
  hit := false;
  if now.b1.valid then
    for m : node_t do
      if now.tracker[m].live then
        if now.tracker[m].last & now.tracker[m].line = now.b1.line &
           !(now.grant_bank.valid & now.grant_bank.node = m) then
          assert !hit "two live last writers on one line";
          hit := true;
          hit_node := m;
        end;
      end;
    end;
    if hit then
      hw.tracker[hit_node].last := false;
      hw.tracker[hit_node].succ_valid := true;
      hw.tracker[hit_node].succ := now.b1.node;
    end;
    assert !now.tracker[now.b1.node].live "allocation of a live entry";
    alias t : hw.tracker[now.b1.node] do
      t.live := true;
      t.line := now.b1.line;
      t.last := true;
      t.pred_wait := hit;
      t.succ_valid := false;
      undefine t.succ;
      t.cleared := b1_device;
      t.reported := false;
    end;
  end;

  -- Ready events, lowest entry of each bank first
  for b : bank_t do
    undefine hw.ready_out[b];
    hw.ready_out[b].valid := false;
    picked := false;
    for m : node_t do
      if !picked & bank_of(m) = b then
        if now.b1.valid & now.b1.node = m then
          picked := b1_device & !hit;
        elsif now.tracker[m].live then
          picked := !now.tracker[m].pred_wait & now.tracker[m].cleared &
                    !now.tracker[m].reported;
        end;
        if picked then
          hw.tracker[m].reported := true;
          hw.ready_out[b].valid := true;
          hw.ready_out[b].node := m;
        end;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Cycles
-- ===========================================================================

-- Round-robin choices are replaced by any choice among the requests, but a
-- picker with a request always loads a candidate, and a cycle with an
-- eligible candidate always grants one.
ruleset b1_device : boolean; response : response_t; pick_queue : queue_t do

  ruleset grant_bank : bank_t; alloc_queue : queue_t; alloc_line : line_t do
    rule "grant and allocation"
      inputs_allowed(b1_device, response) &
      eligible(grant_bank) & any_free(alloc_line) &
      pick_allowed(pick_queue, alloc_queue)
    ==>
    begin
      clock(true, grant_bank, pick_queue,
            true, alloc_queue, alloc_line, b1_device, response);
    end;
  end;

  ruleset grant_bank : bank_t do
    rule "grant"
      inputs_allowed(b1_device, response) & eligible(grant_bank) &
      pick_allowed(pick_queue, hw.candidate[grant_bank].queue)
    ==>
    begin
      clock(true, grant_bank, pick_queue,
            false, pick_queue, 0, b1_device, response);
    end;
  end;

  ruleset alloc_queue : queue_t; alloc_line : line_t do
    rule "allocation"
      inputs_allowed(b1_device, response) &
      !any_eligible() & any_free(alloc_line) &
      pick_allowed(pick_queue, alloc_queue)
    ==>
    begin
      clock(false, 0, pick_queue,
            true, alloc_queue, alloc_line, b1_device, response);
    end;
  end;

  rule "idle"
    inputs_allowed(b1_device, response) & !any_eligible() &
    pick_allowed(pick_queue, pick_queue)
  ==>
  begin
    clock(false, 0, pick_queue,
          false, pick_queue, 0, b1_device, response);
  end;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "after reset"
begin
  undefine hw;
  for n : node_t do
    hw.free[n] := true;
    hw.tracker[n].live := false;
    hw.ready[n] := false;
    ungranted[n] := false;
    undefine node_line[n];
    undefine node_queue[n];
    undefine older_line[n];
  end;
  hw.ing.valid := false;
  hw.b0.valid := false;
  hw.b1.valid := false;
  for b : bank_t do
    hw.ready_out[b].valid := false;
    hw.ready_in[b].valid := false;
    hw.candidate[b].valid := false;
  end;
  hw.grant_top.valid := false;
  hw.grant_bank.valid := false;
  hw.sram_out.valid := false;
  hw.ret.valid := false;
  hw.granted.valid := false;
  hw.read_addr.valid := false;
  hw.read_data.valid := false;
  for q : queue_t do
    hw.queues[q].head_valid := false;
    hw.queues[q].succ_valid := false;
    hw.offered[q] := false;
    arrival[q].count := 0;
    undefine arrival[q].nodes;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "a queue is never granted in two consecutive cycles"
  (hw.grant_top.valid & hw.grant_bank.valid) ->
  node_queue[hw.grant_top.node] != node_queue[hw.grant_bank.node];

invariant "the tail register holds the newest node of its queue"
  forall q : queue_t do
    arrival[q].count > 0 ->
    hw.queues[q].tail = arrival[q].nodes[arrival[q].count - 1]
  end;

invariant "the head register holds the oldest node of its queue"
  forall q : queue_t do
    updating(q) |
    ((arrival[q].count = 0 -> !hw.queues[q].head_valid) &
     (arrival[q].count > 0 ->
       (hw.queues[q].head_valid & hw.queues[q].head = arrival[q].nodes[0])))
  end;

invariant "a granted queue shows its granted head and the next node until its update"
  forall q : queue_t do
    updating(q) ->
    (hw.grant_top.valid & hw.queues[q].head = hw.grant_top.node &
     (arrival[q].count = 0 -> !hw.queues[q].succ_valid) &
     (arrival[q].count > 0 ->
       (hw.queues[q].succ_valid & hw.queues[q].succ = arrival[q].nodes[0])))
  end;

invariant "the successor register holds the second node or its row is arriving"
  forall q : queue_t do
    updating(q) |
    ((hw.queues[q].succ_valid ->
       (arrival[q].count > 1 & hw.queues[q].succ = arrival[q].nodes[1])) &
     ((hw.queues[q].head_valid & arrival[q].count > 1 & !hw.queues[q].succ_valid) ->
       (hw.read_data.valid & hw.read_data.queue = q)) &
     ((hw.read_data.valid & hw.read_data.queue = q) -> !hw.queues[q].succ_valid))
  end;

invariant "a row is read for the new head exactly when it is not the tail"
  forall q : queue_t do
    updating(q) ->
    ((arrival[q].count > 1) =
     (hw.read_addr.valid & hw.read_addr.queue = q))
  end;

invariant "the tail registered with a row read is the queue's tail"
  hw.read_data.valid ->
  hw.read_data.tail = hw.queues[hw.read_data.queue].tail;

invariant "the head's ready bit follows its node's"
  forall q : queue_t do
    (hw.queues[q].head_valid & !updating(q)) ->
    hw.queues[q].head_ready = hw.ready[hw.queues[q].head]
  end;

invariant "at most one live last writer per line"
  forall m : node_t do
    forall n : node_t do
      (m != n & hw.tracker[m].live & hw.tracker[n].live) ->
      !(hw.tracker[m].last & hw.tracker[n].last &
        hw.tracker[m].line = hw.tracker[n].line)
    end
  end;

cover "a queue granted in every other cycle"
  hw.grant_top.valid & hw.sram_out.valid &
  node_queue[hw.grant_top.node] = node_queue[hw.sram_out.node];

cover "a head picked in the cycle of its ready event"
  exists b : bank_t do exists q : queue_t do event_offer(b, q) end end;

cover "a successor offered in its queue's update cycle"
  exists q : queue_t do updating(q) & offers(q) end;

cover "an enqueue in the grant cycle of a one-node queue"
  exists b : bank_t do
    eligible(b) & enqueuing(hw.candidate[b].queue) &
    arrival[hw.candidate[b].queue].count = 1
  end;

cover "an enqueue in the grant cycle of a two-node queue"
  exists b : bank_t do
    eligible(b) & enqueuing(hw.candidate[b].queue) &
    arrival[hw.candidate[b].queue].count = 2
  end;

cover "a row arriving in the grant cycle"
  exists b : bank_t do
    eligible(b) & arriving(hw.candidate[b].queue)
  end;

cover "an enqueue in the update cycle that empties the queue"
  exists q : queue_t do
    updating(q) & enqueuing(q) & arrival[q].count = 0
  end;

cover "an enqueue in the update cycle of a two-node queue"
  exists q : queue_t do
    updating(q) & enqueuing(q) & arrival[q].count = 1
  end;

cover "a reused node is the tail with its old link row"
  exists q : queue_t do
    arrival[q].count > 0 & !isundefined(hw.link[hw.queues[q].tail])
  end;

liveness "every allocated write is granted"
  forall n : node_t do !ungranted[n] end;
