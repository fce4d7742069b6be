-- Gumala-CIE release protocol

const
  SLICES : 2;
  TREES : 2;
  QUEUES : 1;
  QGENS : 4;
  TGENS : 4;
  DEPTH : 4;
  FLOW_PACKETS : 2;
  SENDERS : 2;
  OVERDUE_LIMIT : 0;
  PURGE_SLICE : 0;
  OUTSTANDING : DEPTH + SLICES;

type
  slice_t : 0..SLICES-1;
  tree_t : scalarset(TREES);
  queue_t : scalarset(QUEUES);
  qgen_t : 0..QGENS-1;
  tgen_t : 0..TGENS-1;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  rank_t : 0..FLOW_PACKETS-1;
  status_t : 0..2;
  outstanding_t : 0..OUTSTANDING;

  -- Generations are held relative to the current one of their queue or tree,
  -- which is therefore always 0. Advancing a generation shifts every copy down.

  -- Traffic manager
  item_kind_t : enum { PACKET, DRAIN_MARKER, FINAL_MARKER, PURGE_MARKER };

  -- port is the flow of a packet and the sender of a marker
  item_t : record
    kind : item_kind_t;
    port : slice_t;
    rank : rank_t;
    hold : array [queue_t] of count_t;
    gen : qgen_t;
  end;

  fifo_t : record
    count : count_t;
    slot : array [slot_t] of item_t;
  end;

  normal_t : record
    full : boolean;
    rank : rank_t;
    hold : array [queue_t] of count_t;
  end;

  -- Crossbar
  op_t : enum { ACTIVATE, DRAIN, CHECK, INSTALL, PURGE };

  command_t : record
    valid : boolean;
    op : op_t;
    tree : tree_t;
    tgen : tgen_t;
    queue : queue_t;
    qgen : qgen_t;
    learn : boolean;
    flow : slice_t;
  end;

  ack_t : record
    valid : boolean;
    op : op_t;
    tree : tree_t;
    status : status_t;
  end;

  -- Slice
  tree_state_t : enum { FREE, ACTIVE, DRAINING };

  slice_tree_t : record
    state : tree_state_t;
    gen : tgen_t;
    assigned : boolean;
  end;

  entry_t : record
    valid : boolean;
    tree : tree_t;
    tgen : tgen_t;
    queue : queue_t;
  end;

  learn_t : record
    valid : boolean;
    tree : tree_t;
    queue : queue_t;
  end;

  slice_rec_t : record
    tree : array [tree_t] of slice_tree_t;
    learn : learn_t;
    entry : entry_t;
    pending : entry_t;
    command : command_t;
    ack : ack_t;
  end;

  -- Tree manager
  queue_state_t : enum { Q_FREE, Q_PURGING, Q_ACTIVE, Q_DRAINING };
  part_t : enum { P_DRAIN_DUE, P_MARKER, P_CHECK_DUE, P_CHECK, P_CHECK_FINAL, P_FINAL, P_DONE };

  tm_queue_t : record
    state : queue_state_t;
    owner : tree_t;
    purge_due : boolean;
    part : array [slice_t] of part_t;
    outstanding : array [qgen_t] of outstanding_t;
  end;

  tm_tree_t : record
    valid : boolean;
    queue : queue_t;
    local : boolean;
  end;

  unit_t : record
    busy : boolean;
    op : op_t;
    tree : tree_t;
    queue : queue_t;
    qgen : qgen_t;
    wait : array [slice_t] of boolean;
  end;

var
  in_reset : boolean;
  overdue_left : 0..OVERDUE_LIMIT;
  tm_queue : array [queue_t] of tm_queue_t;
  tm_tree : array [tree_t] of tm_tree_t;
  unit : unit_t;
  slice : array [slice_t] of slice_rec_t;
  iso : array [queue_t] of fifo_t;
  normal : array [slice_t] of normal_t;

-- Traffic manager queues

function PacketsOf(s : slice_t) : 0..QUEUES*DEPTH+1;
var n : 0..QUEUES*DEPTH+1;
begin
  n := 0;
  for q : queue_t do
    for i : slot_t do
      if i < iso[q].count then
        if iso[q].slot[i].kind = PACKET & iso[q].slot[i].port = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  if normal[s].full then
    n := n + 1;
  end;
  return n;
end;

function FinalsIn(q : queue_t; s : slice_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < iso[q].count then
      if iso[q].slot[i].kind = FINAL_MARKER & iso[q].slot[i].port = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function HoldsPacket(q : queue_t) : boolean;
begin
  for i : slot_t do
    if i < iso[q].count then
      if iso[q].slot[i].kind = PACKET then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A packet waits for every final marker of its slice that was ahead of it in another queue
function Held(hold : array [queue_t] of count_t) : boolean;
begin
  return exists i : queue_t do hold[i] > 0 end;
end;

-- The start-of-isolation rule: no isolated packet passes an earlier normal one
function Overtakes(p : item_t) : boolean;
begin
  return normal[p.port].full & normal[p.port].rank < p.rank;
end;

procedure Push(q : queue_t; item : item_t);
begin
  assert iso[q].count < DEPTH "isolation queue overflow";
  iso[q].slot[iso[q].count] := item;
  iso[q].count := iso[q].count + 1;
end;

procedure PushMarker(q : queue_t; k : item_kind_t; s : slice_t; g : qgen_t);
var m : item_t;
begin
  undefine m;
  m.kind := k;
  m.port := s;
  m.gen := g;
  Push(q, m);
end;

procedure Pop(q : queue_t);
begin
  for i : slot_t do
    if i + 1 < iso[q].count then
      iso[q].slot[i] := iso[q].slot[i + 1];
    end;
  end;
  iso[q].count := iso[q].count - 1;
  undefine iso[q].slot[iso[q].count];
end;

-- Renumber a flow's ranks after its oldest packet has left
procedure Departed(s : slice_t);
begin
  for q : queue_t do
    for i : slot_t do
      if i < iso[q].count then
        if iso[q].slot[i].kind = PACKET & iso[q].slot[i].port = s then
          iso[q].slot[i].rank := iso[q].slot[i].rank - 1;
        end;
      end;
    end;
  end;
  if normal[s].full then
    normal[s].rank := normal[s].rank - 1;
  end;
end;

-- Let go the packets that waited for a final marker
procedure Released(q : queue_t; s : slice_t);
begin
  if normal[s].full then
    if normal[s].hold[q] > 0 then
      normal[s].hold[q] := normal[s].hold[q] - 1;
    end;
  end;
  for j : queue_t do
    for i : slot_t do
      if j != q & i < iso[j].count then
        if iso[j].slot[i].kind = PACKET & iso[j].slot[i].port = s then
          if iso[j].slot[i].hold[q] > 0 then
            iso[j].slot[i].hold[q] := iso[j].slot[i].hold[q] - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Slice state

function Live(s : slice_t) : boolean;
begin
  if !slice[s].entry.valid then
    return false;
  end;
  alias t : slice[s].tree[slice[s].entry.tree] do
    if t.state = FREE then
      return false;
    end;
    return t.gen = slice[s].entry.tgen;
  end;
end;

function Accepting() : boolean;
begin
  if in_reset then
    return false;
  end;
  return forall q : queue_t do tm_queue[q].state != Q_PURGING end;
end;

procedure FreeSliceTree(s : slice_t; t : tree_t);
begin
  slice[s].tree[t].state := FREE;
  undefine slice[s].tree[t].gen;
  slice[s].tree[t].assigned := false;
end;

procedure ClearLearn(s : slice_t; t : tree_t);
begin
  if slice[s].learn.valid then
    if slice[s].learn.tree = t then
      undefine slice[s].learn;
      slice[s].learn.valid := false;
    end;
  end;
end;

procedure SendAck(s : slice_t; op : op_t; t : tree_t; status : status_t);
begin
  slice[s].ack.valid := true;
  slice[s].ack.op := op;
  slice[s].ack.tree := t;
  slice[s].ack.status := status;
end;

procedure Forget(s : slice_t);
begin
  undefine slice[s].pending;
  slice[s].pending.valid := false;
end;

-- Tree manager

-- A limit of 0 leaves timeouts unbounded, else it caps them for a run
function Overdue() : boolean;
begin
  return OVERDUE_LIMIT = 0 | overdue_left > 0;
end;

procedure UseOverdue();
begin
  if OVERDUE_LIMIT > 0 then
    overdue_left := overdue_left - 1;
  end;
end;

function NewCommand(op : op_t) : command_t;
var c : command_t;
begin
  undefine c;
  c.valid := true;
  c.op := op;
  return c;
end;

procedure Issue(c : command_t; s : slice_t; everyone : boolean);
begin
  assert !unit.busy "command issued while one is outstanding";
  unit.busy := true;
  unit.op := c.op;
  if !isundefined(c.tree) then
    unit.tree := c.tree;
  end;
  unit.queue := c.queue;
  if !isundefined(c.qgen) then
    unit.qgen := c.qgen;
  end;
  for i : slice_t do
    if everyone | i = s then
      assert !slice[i].command.valid "command register overrun";
      slice[i].command := c;
      unit.wait[i] := true;
    else
      unit.wait[i] := false;
    end;
  end;
end;

procedure EndCommand();
begin
  undefine unit;
  unit.busy := false;
  for i : slice_t do
    unit.wait[i] := false;
  end;
end;

procedure Expect(q : queue_t; g : qgen_t; n : outstanding_t);
begin
  tm_queue[q].outstanding[g] := tm_queue[q].outstanding[g] + n;
end;

procedure Seen(q : queue_t; g : qgen_t);
begin
  assert tm_queue[q].outstanding[g] > 0 "marker that the tree manager did not ask for";
  tm_queue[q].outstanding[g] := tm_queue[q].outstanding[g] - 1;
end;

function Quiet(q : queue_t) : boolean;
begin
  return forall g : qgen_t do tm_queue[q].outstanding[g] = 0 end;
end;

-- Advance the queue's generation: every copy moves one step into the past
procedure NextQueueGen(q : queue_t);
var first : outstanding_t;
begin
  for i : slot_t do
    if i < iso[q].count then
      if iso[q].slot[i].kind != PACKET then
        iso[q].slot[i].gen := (iso[q].slot[i].gen + QGENS - 1) % QGENS;
      end;
    end;
  end;
  first := tm_queue[q].outstanding[0];
  for g : qgen_t do
    if g < QGENS - 1 then
      tm_queue[q].outstanding[g] := tm_queue[q].outstanding[g + 1];
    end;
  end;
  tm_queue[q].outstanding[QGENS - 1] := first;
  for s : slice_t do
    if slice[s].command.valid then
      if !isundefined(slice[s].command.qgen) then
        if slice[s].command.queue = q then
          slice[s].command.qgen := (slice[s].command.qgen + QGENS - 1) % QGENS;
        end;
      end;
    end;
  end;
  if unit.busy then
    if !isundefined(unit.qgen) then
      if unit.queue = q then
        unit.qgen := (unit.qgen + QGENS - 1) % QGENS;
      end;
    end;
  end;
end;

-- Advance a free index's generation in the entries and learns that still hold it
procedure NextTreeGen(t : tree_t);
begin
  for s : slice_t do
    assert slice[s].tree[t].state = FREE "index reused while a slice holds it";
    if slice[s].entry.valid then
      if slice[s].entry.tree = t then
        slice[s].entry.tgen := (slice[s].entry.tgen + TGENS - 1) % TGENS;
      end;
    end;
    if slice[s].pending.valid then
      if slice[s].pending.tree = t then
        slice[s].pending.tgen := (slice[s].pending.tgen + TGENS - 1) % TGENS;
      end;
    end;
  end;
end;

-- The scrubber has cleared the generation that the index is about to reuse
function AllocationAllowed(t : tree_t) : boolean;
begin
  if tm_tree[t].valid then
    return false;
  end;
  for s : slice_t do
    if slice[s].entry.valid then
      if slice[s].entry.tree = t & slice[s].entry.tgen = 1 then
        return false;
      end;
    end;
    if slice[s].pending.valid then
      if slice[s].pending.tree = t & slice[s].pending.tgen = 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

function ActiveTree(local : boolean) : boolean;
begin
  for t : tree_t do
    if tm_tree[t].valid then
      if tm_tree[t].local = local & tm_queue[tm_tree[t].queue].state = Q_ACTIVE then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure TryFree(q : queue_t);
var t : tree_t;
begin
  if tm_queue[q].state != Q_DRAINING then
    return;
  end;
  for s : slice_t do
    if tm_queue[q].part[s] != P_DONE then
      return;
    end;
  end;
  assert !HoldsPacket(q) "queue freed while it holds a packet";
  t := tm_queue[q].owner;
  undefine tm_tree[t];
  tm_tree[t].valid := false;
  -- Entries of a freed index can never be live again, because the index is reused
  -- only with a generation that no entry holds. They are scrubbed here at once.
  for s : slice_t do
    if slice[s].entry.valid then
      if slice[s].entry.tree = t then
        undefine slice[s].entry;
        slice[s].entry.valid := false;
      end;
    end;
  end;
  tm_queue[q].state := Q_FREE;
  undefine tm_queue[q].owner;
  undefine tm_queue[q].part;
  NextQueueGen(q);
end;

procedure Returned(q : queue_t; m : item_t);
begin
  alias tq : tm_queue[q] do
    -- Drain and final markers from before a core reset are not counted
    if tq.state != Q_PURGING | m.kind = PURGE_MARKER then
      Seen(q, m.gen);
    end;
    if m.gen != 0 then
      return;
    end;
    if tq.state = Q_PURGING then
      if m.kind = PURGE_MARKER & !tq.purge_due then
        tq.state := Q_FREE;
      end;
      return;
    end;
    if m.kind = PURGE_MARKER then
      return;
    end;
    assert tq.state = Q_DRAINING "marker of the current generation at a queue that is not draining";
    if m.kind = DRAIN_MARKER then
      assert tq.part[m.port] = P_MARKER "drain marker that the slice's part does not await";
      tq.part[m.port] := P_CHECK_DUE;
    else
      if tq.part[m.port] = P_CHECK then
        tq.part[m.port] := P_CHECK_FINAL;
      elsif tq.part[m.port] = P_FINAL then
        tq.part[m.port] := P_DONE;
        TryFree(q);
      else
        error "final marker that the slice's part does not await";
      end;
    end;
  end;
end;

procedure ResetEngine();
begin
  for q : queue_t do
    undefine tm_queue[q];
    tm_queue[q].state := Q_PURGING;
    tm_queue[q].purge_due := true;
    for g : qgen_t do
      tm_queue[q].outstanding[g] := 0;
    end;
  end;
  for t : tree_t do
    undefine tm_tree[t];
    tm_tree[t].valid := false;
  end;
  EndCommand();
  for s : slice_t do
    undefine slice[s];
    for t : tree_t do
      slice[s].tree[t].state := FREE;
      slice[s].tree[t].assigned := false;
    end;
    slice[s].learn.valid := false;
    slice[s].entry.valid := false;
    slice[s].pending.valid := false;
    slice[s].command.valid := false;
    slice[s].ack.valid := false;
  end;
end;

startstate "after reset"
begin
  in_reset := false;
  overdue_left := OVERDUE_LIMIT;
  ResetEngine();
  for q : queue_t do
    undefine iso[q];
    iso[q].count := 0;
  end;
  for s : slice_t do
    undefine normal[s];
    normal[s].full := false;
  end;
end;

-- Descriptors

ruleset s : slice_t do
  rule "slice assigns a packet"
    s < SENDERS & Accepting() & PacketsOf(s) < FLOW_PACKETS
    & (Live(s) -> iso[slice[s].entry.queue].count < DEPTH) & (!Live(s) -> !normal[s].full)
  ==>
  var p : item_t;
      q : queue_t;
      t : tree_t;
  begin
    if Live(s) then
      q := slice[s].entry.queue;
      t := slice[s].entry.tree;
      assert tm_tree[t].valid & slice[s].entry.tgen = 0 & tm_tree[t].queue = q "hit on a tree that the tree manager has freed or reused";
      assert (tm_queue[q].state = Q_ACTIVE | tm_queue[q].state = Q_DRAINING) & tm_queue[q].owner = t "isolated packet sent to a queue that its tree does not own";
      undefine p;
      p.kind := PACKET;
      p.port := s;
      p.rank := PacketsOf(s);
      for i : queue_t do
        if i = q then
          p.hold[i] := 0;
        else
          p.hold[i] := FinalsIn(i, s);
        end;
      end;
      Push(q, p);
      -- The bit matters only while the tree drains, since drain clears it
      if slice[s].tree[t].state = DRAINING then
        slice[s].tree[t].assigned := true;
      end;
    else
      normal[s].rank := PacketsOf(s);
      for i : queue_t do
        normal[s].hold[i] := FinalsIn(i, s);
      end;
      normal[s].full := true;
      -- Learn the flow into the tree of the learn register
      if slice[s].learn.valid & !slice[s].pending.valid then
        t := slice[s].learn.tree;
        slice[s].pending.valid := true;
        slice[s].pending.tree := t;
        slice[s].pending.tgen := slice[s].tree[t].gen;
        slice[s].pending.queue := slice[s].learn.queue;
      end;
    end;
  end;

  rule "learn enters the table"
    slice[s].pending.valid
  ==>
  begin
    -- A live entry is never replaced, and a learn of a freed or reused tree lands dead
    if !Live(s) then
      alias t : slice[s].tree[slice[s].pending.tree] do
        if t.state != FREE then
          if t.gen = slice[s].pending.tgen then
            slice[s].entry := slice[s].pending;
          end;
        end;
      end;
    end;
    Forget(s);
  end;

  rule "learn is dropped"
    slice[s].pending.valid
  ==>
  begin
    Forget(s);
  end;

  rule "scrubber clears a dead entry"
    slice[s].entry.valid & !Live(s)
  ==>
  begin
    undefine slice[s].entry;
    slice[s].entry.valid := false;
  end;
end;

-- Slice commands

ruleset s : slice_t do
  rule "slice takes a command"
    slice[s].command.valid & !slice[s].ack.valid
    & ((slice[s].command.op = DRAIN | slice[s].command.op = CHECK | slice[s].command.op = PURGE)
       -> iso[slice[s].command.queue].count < DEPTH)
  ==>
  var c : command_t;
  begin
    c := slice[s].command;
    undefine slice[s].command;
    slice[s].command.valid := false;
    if c.op = PURGE then
      PushMarker(c.queue, PURGE_MARKER, s, c.qgen);
      slice[s].ack.valid := true;
      slice[s].ack.op := PURGE;
      slice[s].ack.status := 0;
      return;
    end;
    alias t : slice[s].tree[c.tree] do
      switch c.op
      case ACTIVATE:
        if t.state = FREE then
          t.state := ACTIVE;
          t.gen := c.tgen;
          t.assigned := false;
        else
          assert t.state = ACTIVE & t.gen = c.tgen & !c.learn "activate for a tree that is in use";
        end;
        if c.learn then
          assert !slice[s].learn.valid "learn register already holds a tree";
          slice[s].learn.valid := true;
          slice[s].learn.tree := c.tree;
          slice[s].learn.queue := c.queue;
        else
          ClearLearn(s, c.tree);
        end;
        SendAck(s, ACTIVATE, c.tree, 0);
      case DRAIN:
        -- A drain sent again after a final marker leaves the freed tree free, so
        -- that its dead entries stay dead; it is still answered with a marker
        if t.state != FREE then
          t.state := DRAINING;
          t.assigned := false;
        end;
        ClearLearn(s, c.tree);
        PushMarker(c.queue, DRAIN_MARKER, s, c.qgen);
        SendAck(s, DRAIN, c.tree, 0);
      case CHECK:
        assert t.state != ACTIVE "check for a tree that is active";
        if t.state = FREE then
          SendAck(s, CHECK, c.tree, 1);
        elsif !t.assigned then
          FreeSliceTree(s, c.tree);
          SendAck(s, CHECK, c.tree, 1);
        else
          PushMarker(c.queue, FINAL_MARKER, s, c.qgen);
          FreeSliceTree(s, c.tree);
          SendAck(s, CHECK, c.tree, 2);
        end;
      case INSTALL:
        assert t.state = ACTIVE & t.gen = c.tgen "install for a tree that is not active";
        if !Live(s) then
          slice[s].entry.valid := true;
          slice[s].entry.tree := c.tree;
          slice[s].entry.tgen := c.tgen;
          slice[s].entry.queue := c.queue;
          SendAck(s, INSTALL, c.tree, 0);
        else
          SendAck(s, INSTALL, c.tree, 1);
        end;
      else
        error "command with an unknown op";
      end;
    end;
  end;
end;

-- Acknowledgments

ruleset s : slice_t do
  rule "tree manager takes an acknowledgment"
    slice[s].ack.valid
  ==>
  var a : ack_t;
  begin
    a := slice[s].ack;
    undefine slice[s].ack;
    slice[s].ack.valid := false;
    assert unit.busy "acknowledgment with no command outstanding";
    assert unit.wait[s] "acknowledgment from a slice that was not addressed";
    assert a.op = unit.op "acknowledgment of another command";
    if a.op != PURGE then
      assert a.tree = unit.tree "acknowledgment for another tree";
    end;
    if a.op = CHECK then
      alias part : tm_queue[unit.queue].part[s] do
        if a.status = 1 then
          assert part = P_CHECK "check status 1 after a final marker";
          part := P_DONE;
          Seen(unit.queue, unit.qgen);
        elsif part = P_CHECK then
          part := P_FINAL;
        else
          assert part = P_CHECK_FINAL "check acknowledgment that the part does not await";
          part := P_DONE;
        end;
      end;
      TryFree(unit.queue);
    end;
    unit.wait[s] := false;
    if forall i : slice_t do !unit.wait[i] end then
      EndCommand();
    end;
  end;
end;

-- Tree manager commands

ruleset q : queue_t do
  rule "tree manager sends purge"
    !in_reset & !unit.busy & tm_queue[q].state = Q_PURGING & tm_queue[q].purge_due
  ==>
  var c : command_t;
  begin
    c := NewCommand(PURGE);
    c.queue := q;
    c.qgen := 0;
    tm_queue[q].purge_due := false;
    Expect(q, 0, 1);
    Issue(c, PURGE_SLICE, false);
  end;

  rule "purge is overdue"
    !in_reset & !unit.busy & tm_queue[q].state = Q_PURGING & !tm_queue[q].purge_due
    & tm_queue[q].outstanding[1] = 0 & Overdue()
  ==>
  begin
    UseOverdue();
    NextQueueGen(q);
    tm_queue[q].purge_due := true;
  end;
end;

ruleset t : tree_t; q : queue_t; local : boolean do
  rule "tree manager activates a tree"
    !in_reset & !unit.busy & tm_queue[q].state = Q_FREE & Quiet(q) & AllocationAllowed(t)
    & !ActiveTree(local) & (!local -> !ActiveTree(true))
  ==>
  var c : command_t;
  begin
    assert !HoldsPacket(q) "queue given to a new tree while it holds a packet";
    NextTreeGen(t);
    tm_tree[t].valid := true;
    tm_tree[t].queue := q;
    tm_tree[t].local := local;
    tm_queue[q].state := Q_ACTIVE;
    tm_queue[q].owner := t;
    c := NewCommand(ACTIVATE);
    c.tree := t;
    c.tgen := 0;
    c.queue := q;
    c.learn := local;
    Issue(c, 0, true);
  end;
end;

ruleset t : tree_t do
  rule "local root moves downstream"
    !in_reset & !unit.busy & tm_tree[t].valid & tm_tree[t].local & !ActiveTree(false)
    & tm_queue[tm_tree[t].queue].state = Q_ACTIVE
  ==>
  var c : command_t;
  begin
    tm_tree[t].local := false;
    c := NewCommand(ACTIVATE);
    c.tree := t;
    c.tgen := 0;
    c.queue := tm_tree[t].queue;
    c.learn := false;
    Issue(c, 0, true);
  end;

  rule "tree manager releases a tree"
    !in_reset & !unit.busy & tm_tree[t].valid & tm_queue[tm_tree[t].queue].state = Q_ACTIVE
  ==>
  var c : command_t;
      q : queue_t;
  begin
    q := tm_tree[t].queue;
    tm_queue[q].state := Q_DRAINING;
    for i : slice_t do
      tm_queue[q].part[i] := P_MARKER;
    end;
    c := NewCommand(DRAIN);
    c.tree := t;
    c.tgen := 0;
    c.queue := q;
    c.qgen := 0;
    Expect(q, 0, SLICES);
    Issue(c, 0, true);
  end;
end;

-- A flow enters at one port, so only its own slice is modelled taking the
-- install. The CIM that asks for it names a flow that the tree does not hold yet.
ruleset t : tree_t; f : slice_t do
  rule "tree manager installs a flow"
    !in_reset & !unit.busy & tm_tree[t].valid & !tm_tree[t].local
    & tm_queue[tm_tree[t].queue].state = Q_ACTIVE & !(Live(f) & slice[f].entry.tree = t)
  ==>
  var c : command_t;
  begin
    c := NewCommand(INSTALL);
    c.tree := t;
    c.tgen := 0;
    c.queue := tm_tree[t].queue;
    c.flow := f;
    Issue(c, f, false);
  end;
end;

-- One check goes to every slice whose drain marker has returned
ruleset q : queue_t do
  rule "tree manager sends check"
    !in_reset & !unit.busy & tm_queue[q].state = Q_DRAINING
    & exists i : slice_t do tm_queue[q].part[i] = P_CHECK_DUE end
  ==>
  var c : command_t;
  begin
    c := NewCommand(CHECK);
    c.tree := tm_queue[q].owner;
    c.queue := q;
    c.qgen := 0;
    unit.busy := true;
    unit.op := CHECK;
    unit.tree := c.tree;
    unit.queue := q;
    unit.qgen := 0;
    for i : slice_t do
      if tm_queue[q].part[i] = P_CHECK_DUE then
        assert !slice[i].command.valid "command register overrun";
        slice[i].command := c;
        unit.wait[i] := true;
        tm_queue[q].part[i] := P_CHECK;
        Expect(q, 0, 1);
      else
        unit.wait[i] := false;
      end;
    end;
  end;
end;

ruleset q : queue_t do
  rule "tree manager sends drain again"
    !in_reset & !unit.busy & tm_queue[q].state = Q_DRAINING
    & exists i : slice_t do tm_queue[q].part[i] = P_DRAIN_DUE end
  ==>
  var c : command_t;
  begin
    c := NewCommand(DRAIN);
    c.tree := tm_queue[q].owner;
    c.tgen := 0;
    c.queue := q;
    c.qgen := 0;
    unit.busy := true;
    unit.op := DRAIN;
    unit.tree := c.tree;
    unit.queue := q;
    unit.qgen := 0;
    for i : slice_t do
      if tm_queue[q].part[i] = P_DRAIN_DUE then
        assert !slice[i].command.valid "command register overrun";
        slice[i].command := c;
        unit.wait[i] := true;
        tm_queue[q].part[i] := P_MARKER;
        Expect(q, 0, 1);
      else
        unit.wait[i] := false;
      end;
    end;
  end;

  -- Timeouts are taken only while no command is outstanding, and never onto a
  -- generation of which a marker may still return
  rule "markers are overdue"
    !in_reset & !unit.busy & tm_queue[q].state = Q_DRAINING
    & exists i : slice_t do tm_queue[q].part[i] = P_MARKER | tm_queue[q].part[i] = P_FINAL end
    & tm_queue[q].outstanding[1] = 0 & Overdue()
  ==>
  begin
    UseOverdue();
    NextQueueGen(q);
    for i : slice_t do
      if tm_queue[q].part[i] = P_MARKER | tm_queue[q].part[i] = P_FINAL then
        tm_queue[q].part[i] := P_DRAIN_DUE;
      end;
    end;
  end;
end;

-- Egress

ruleset q : queue_t do
  rule "egress sends the head of an isolation queue"
    iso[q].count > 0
    & (iso[q].slot[0].kind = PACKET -> !Held(iso[q].slot[0].hold) & !Overtakes(iso[q].slot[0]))
  ==>
  var m : item_t;
  begin
    m := iso[q].slot[0];
    Pop(q);
    if m.kind = PACKET then
      assert m.rank = 0 "isolated packet leaves ahead of an earlier packet of its flow";
      Departed(m.port);
    else
      if m.kind = FINAL_MARKER then
        Released(q, m.port);
      end;
      -- Markers that return during a core reset are lost
      if !in_reset then
        Returned(q, m);
      end;
    end;
  end;
end;

ruleset s : slice_t do
  rule "egress sends the head of a normal queue"
    normal[s].full & !Held(normal[s].hold)
  ==>
  begin
    assert normal[s].rank = 0 "normal packet leaves ahead of an earlier packet of its flow";
    undefine normal[s];
    normal[s].full := false;
    Departed(s);
  end;
end;

-- Core reset

-- A core reset during a purge can leave an old purge marker in a queue, where it
-- completes a later purge too early. The reset is therefore asserted again only
-- after the purge has completed, or while the isolation queues are empty.
rule "core reset"
  !in_reset & forall q : queue_t do tm_queue[q].state != Q_PURGING | iso[q].count = 0 end
==>
begin
  in_reset := true;
  ResetEngine();
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

-- Properties

function EgressCanMove() : boolean;
begin
  for q : queue_t do
    if iso[q].count > 0 then
      if iso[q].slot[0].kind != PACKET then
        return true;
      end;
      if !Held(iso[q].slot[0].hold) & !Overtakes(iso[q].slot[0]) then
        return true;
      end;
    end;
  end;
  return exists s : slice_t do normal[s].full & !Held(normal[s].hold) end;
end;

function MarkerQueued(q : queue_t; k : item_kind_t; s : slice_t) : boolean;
begin
  for i : slot_t do
    if i < iso[q].count then
      if iso[q].slot[i].kind = k & iso[q].slot[i].port = s & iso[q].slot[i].gen = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function CommandWaiting(s : slice_t; op : op_t; q : queue_t) : boolean;
begin
  if !slice[s].command.valid then
    return false;
  end;
  return slice[s].command.op = op & slice[s].command.queue = q & slice[s].command.qgen = 0;
end;

function AckWaiting(s : slice_t; op : op_t) : boolean;
begin
  if !slice[s].ack.valid then
    return false;
  end;
  return slice[s].ack.op = op;
end;

invariant "queues never block each other"
  (exists q : queue_t do iso[q].count > 0 end | exists s : slice_t do normal[s].full end)
  -> EgressCanMove();

invariant "the command unit waits only for commands in flight"
  forall s : slice_t do
    (unit.busy & unit.wait[s]) = (slice[s].command.valid | slice[s].ack.valid)
  end;

invariant "every awaited marker is on its way"
  forall q : queue_t do
    forall s : slice_t do
      (tm_queue[q].state = Q_DRAINING ->
         (tm_queue[q].part[s] = P_MARKER -> MarkerQueued(q, DRAIN_MARKER, s) | CommandWaiting(s, DRAIN, q))
         & (tm_queue[q].part[s] = P_FINAL -> MarkerQueued(q, FINAL_MARKER, s))
         & (tm_queue[q].part[s] = P_CHECK -> CommandWaiting(s, CHECK, q) | AckWaiting(s, CHECK))
         & (tm_queue[q].part[s] = P_CHECK_FINAL -> AckWaiting(s, CHECK)))
      & (tm_queue[q].state = Q_PURGING & !tm_queue[q].purge_due & s = PURGE_SLICE ->
           MarkerQueued(q, PURGE_MARKER, s) | CommandWaiting(s, PURGE, q))
    end
  end;
