-- Gumala-CIE slice pipeline, one set

const
  WAYS : 2;
  LANES : 2;
  FLOWS : 2;
  PUB_DEPTH : 3;
  RESERVED : 2;
  AGE_MAX : 1;
  TGENS : 2;
  SLOT_GAP : 4;
  LEARN_GAP : 4;
  RETRIES : 2;

type
  way_t : 0..WAYS-1;
  lane_t : 0..LANES-1;
  flow_t : 0..FLOWS-1;
  index_t : 0..PUB_DEPTH-1;
  count_t : 0..PUB_DEPTH;
  select_t : 0..PUB_DEPTH;
  age_t : 0..AGE_MAX;
  tgen_t : 0..TGENS-1;
  gap_t : 0..SLOT_GAP-1;
  learn_gap_t : 0..LEARN_GAP-1;
  retry_t : 0..RETRIES;

  -- The tree generation is held relative to the current one, which is always 0
  entry_t : record
    valid : boolean;
    flow : flow_t;
    tgen : tgen_t;
    age : age_t;
  end;

  source_t : enum { LEARN, REFRESH, SCRUB_CLEAR, SCRUB_AGE, INSTALL };

  buffer_entry_t : record
    source : source_t;
    way : way_t;
    data : entry_t;
    settled : boolean;
  end;

  buffer_t : record
    count : count_t;
    slot : array [index_t] of buffer_entry_t;
  end;

  write_t : record
    valid : boolean;
    source : source_t;
    data : entry_t;
  end;

  kind_t : enum { LOOKUP, INSTALL_LOOKUP, SCRUB_READ };

  -- Read stage: one-hot buffer select per way, SRAM data arrives in this cycle
  read_stage_t : record
    valid : boolean;
    kind : kind_t;
    flow : flow_t;
    select : array [way_t] of select_t;
    added : count_t;
  end;

  -- Hit register: the newest copy of each way
  decide_stage_t : record
    valid : boolean;
    kind : kind_t;
    flow : flow_t;
    view : array [way_t] of entry_t;
    added : count_t;
  end;

  -- Write register: writes enter the buffer one cycle after the decision
  enter_stage_t : record
    valid : boolean;
    kind : kind_t;
    write : array [way_t] of write_t;
    added : count_t;
  end;

  tree_state_t : enum { FREE, ACTIVE, DRAINING };
  scrub_t : enum { SCRUB_IDLE, SCRUB_DUE, SCRUB_BUSY };
  slot_use_t : enum { NO_SLOT, INSTALL_SLOT, WRITE_SLOT, SCRUB_SLOT };
  input_t : enum { IDLE, FLOW_0, FLOW_1 };

var
  sram : array [way_t] of entry_t;
  buffer : buffer_t;
  read_stage : array [lane_t] of read_stage_t;
  decide_stage : array [lane_t] of decide_stage_t;
  enter_stage : array [lane_t] of enter_stage_t;
  tree : tree_state_t;
  passes : 0..2;
  install_due : boolean;
  install_busy : boolean;
  install_flow : flow_t;
  install_retries : retry_t;
  scrub : scrub_t;
  scrubbed : array [way_t] of boolean;
  slot_use : slot_use_t;
  since_slot : gap_t;
  since_learn : learn_gap_t;

-- Table state

function Live(e : entry_t) : boolean;
begin
  if !e.valid then
    return false;
  end;
  return tree != FREE & e.tgen = 0;
end;

function Dead(e : entry_t) : boolean;
begin
  return e.valid & !Live(e);
end;

function InvalidEntry() : entry_t;
var e : entry_t;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function NoWrite() : write_t;
var x : write_t;
begin
  undefine x;
  x.valid := false;
  return x;
end;

function SameEntry(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.flow = b.flow & a.tgen = b.tgen & a.age = b.age;
end;

-- The newest copy of a way among the first n buffer entries, else the SRAM
function Newest(w : way_t; n : count_t) : entry_t;
var e : entry_t;
begin
  e := sram[w];
  for i : index_t do
    if i < n then
      if buffer.slot[i].way = w then
        e := buffer.slot[i].data;
      end;
    end;
  end;
  return e;
end;

function Logical(w : way_t) : entry_t;
begin
  return Newest(w, buffer.count);
end;

function SelectOf(w : way_t; n : count_t) : select_t;
var s : select_t;
begin
  s := PUB_DEPTH;
  for i : index_t do
    if i < n then
      if buffer.slot[i].way = w then
        s := i;
      end;
    end;
  end;
  return s;
end;

-- Of the first n buffer entries, the last `added` ones entered after a lookup searched
function AddedSince(w : way_t; added : count_t; n : count_t) : boolean;
begin
  for i : index_t do
    if i < n & i + added >= n then
      if buffer.slot[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function SetAddedSince(added : count_t; n : count_t) : boolean;
begin
  return exists i : way_t do AddedSince(i, added, n) end;
end;

-- An invalid way first, way 0 before way 1, else the dead way of the higher age
function FreeWay(view : array [way_t] of entry_t; avoid : select_t) : select_t;
var w : select_t;
begin
  for i : way_t do
    if !view[i].valid & i != avoid then
      return i;
    end;
  end;
  w := WAYS;
  for i : way_t do
    if Dead(view[i]) & i != avoid then
      if w = WAYS then
        w := i;
      elsif view[i].age > view[w].age then
        w := i;
      end;
    end;
  end;
  return w;
end;

function HitWay(view : array [way_t] of entry_t; f : flow_t) : select_t;
begin
  for i : way_t do
    if Live(view[i]) then
      if view[i].flow = f then
        return i;
      end;
    end;
  end;
  return WAYS;
end;

procedure Shift(var e : entry_t);
begin
  if e.valid then
    e.tgen := (e.tgen + 1) % TGENS;
  end;
end;

function OldGeneration(e : entry_t) : boolean;
begin
  return e.valid & e.tgen = TGENS - 1;
end;

-- Buffer

function Room(n : count_t) : boolean;
begin
  return n < PUB_DEPTH - RESERVED + 1;
end;

procedure Enter(w : way_t; x : write_t);
var old : entry_t;
begin
  old := Logical(w);
  switch x.source
  case LEARN, INSTALL:
    assert !Live(old) "live entry replaced";
  case SCRUB_CLEAR:
    assert !Live(old) "scrub cleared a live entry";
  case REFRESH, SCRUB_AGE:
    assert old.valid "stale write revives an entry";
    assert old.flow = x.data.flow & old.tgen = x.data.tgen "stale write restores replaced data";
  end;
  assert buffer.count < PUB_DEPTH "buffer overflow";
  buffer.slot[buffer.count].source := x.source;
  buffer.slot[buffer.count].way := w;
  buffer.slot[buffer.count].data := x.data;
  buffer.slot[buffer.count].settled := false;
  buffer.count := buffer.count + 1;
end;

function NewEntry(f : flow_t) : entry_t;
var e : entry_t;
begin
  e.valid := true;
  e.flow := f;
  e.tgen := 0;
  e.age := 0;
  return e;
end;

startstate "after reset"
begin
  for w : way_t do
    sram[w] := InvalidEntry();
    scrubbed[w] := false;
  end;
  undefine buffer;
  buffer.count := 0;
  for l : lane_t do
    undefine read_stage[l];
    read_stage[l].valid := false;
    undefine decide_stage[l];
    decide_stage[l].valid := false;
    undefine enter_stage[l];
    enter_stage[l].valid := false;
  end;
  tree := FREE;
  passes := 2;
  install_due := false;
  install_busy := false;
  undefine install_flow;
  install_retries := 0;
  scrub := SCRUB_IDLE;
  slot_use := NO_SLOT;
  since_slot := SLOT_GAP - 1;
  since_learn := LEARN_GAP - 1;
end;

-- One clock cycle

ruleset lane0 : input_t; lane1 : input_t do
  rule "cycle"
    slot_use != NO_SLOT -> lane0 = IDLE & lane1 = IDLE
  ==>
  var next_read : array [lane_t] of read_stage_t;
      next_decide : array [lane_t] of decide_stage_t;
      next_enter : array [lane_t] of enter_stage_t;
      x : write_t;
      hit : select_t;
      victim : select_t;
      avoid : select_t;
      entering : count_t;
      learned : boolean;
      retry : boolean;
      head : buffer_entry_t;
      e : entry_t;
      requested : boolean;
      before : count_t;
      head_ready : boolean;
  begin
    -- Every check of this cycle sees the buffer as it was before the edge
    before := buffer.count;

    -- An entry can be chosen for a write slot from its second cycle in the buffer,
    -- so that it is still there when every lookup that searched before it enters
    head_ready := false;
    if buffer.count > 0 then
      head_ready := buffer.slot[0].settled;
    end;
    for i : index_t do
      if i < buffer.count then
        buffer.slot[i].settled := true;
      end;
    end;

    -- Enter: check each pipeline write against the writes since its search
    entering := 0;
    learned := false;
    for l : lane_t do
      alias n : enter_stage[l] do
        if n.valid & n.kind = LOOKUP then
          for i : way_t do
            x := n.write[i];
            if x.valid then
              if AddedSince(i, n.added, before) then
                x.valid := false;
              end;
              -- A learn is dropped when any write to its set entered after its search
              if x.source = LEARN & SetAddedSince(n.added, before) then
                x.valid := false;
              end;
              -- Lane 0 wins a same-cycle match of set and way
              if l = 1 & enter_stage[0].valid then
                if enter_stage[0].write[i].valid then
                  x.valid := false;
                end;
              end;
              if x.valid & x.source = LEARN then
                if learned | since_learn != LEARN_GAP - 1 then
                  x.valid := false;
                end;
              end;
              if x.valid & Room(before + entering) then
                Enter(i, x);
                entering := entering + 1;
                if x.source = LEARN then
                  learned := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    alias n : enter_stage[0] do
      -- An install looks its set up again when any write to the set entered after its search
      if n.valid & n.kind = INSTALL_LOOKUP then
        if SetAddedSince(n.added, before) then
          assert install_retries < RETRIES "install lookup repeated without bound";
          install_retries := install_retries + 1;
          install_due := true;
        else
          for i : way_t do
            if n.write[i].valid then
              Enter(i, n.write[i]);
              entering := entering + 1;
            end;
          end;
          install_busy := false;
          undefine install_flow;
          install_retries := 0;
        end;
      end;

      -- A dropped scrub write is retried by reading the set again, for the ways not yet done
      if n.valid & n.kind = SCRUB_READ then
        retry := false;
        for i : way_t do
          if n.write[i].valid then
            if AddedSince(i, n.added, before) | !Room(before + entering) then
              retry := true;
            else
              Enter(i, n.write[i]);
              entering := entering + 1;
              scrubbed[i] := true;
            end;
          end;
        end;
        if retry then
          scrub := SCRUB_DUE;
        else
          scrub := SCRUB_IDLE;
          for i : way_t do
            scrubbed[i] := false;
          end;
          if tree = FREE & passes < 2 then
            passes := passes + 1;
          end;
        end;
      end;
    end;

    -- Decide: tree state, hit, and the write of each lane
    avoid := WAYS;
    for l : lane_t do
      alias d : decide_stage[l] do
        undefine next_enter[l];
        next_enter[l].valid := d.valid;
        if d.valid then
          next_enter[l].kind := d.kind;
          next_enter[l].added := d.added;
          for i : way_t do
            next_enter[l].write[i] := NoWrite();
          end;
        end;

        if d.valid & d.kind = LOOKUP then
          hit := HitWay(d.view, d.flow);
          if hit != WAYS then
            if d.view[hit].age != 0 then
              next_enter[l].write[hit].valid := true;
              next_enter[l].write[hit].source := REFRESH;
              next_enter[l].write[hit].data := d.view[hit];
              next_enter[l].write[hit].data.age := 0;
            end;
          elsif tree = ACTIVE then
            -- Lane 1 avoids the way that lane 0 learns into
            victim := FreeWay(d.view, (l = 1 ? avoid : WAYS));
            if victim != WAYS then
              next_enter[l].write[victim].valid := true;
              next_enter[l].write[victim].source := LEARN;
              next_enter[l].write[victim].data := NewEntry(d.flow);
              if l = 0 then
                avoid := victim;
              end;
            end;
          end;
        end;

        if d.valid & d.kind = INSTALL_LOOKUP then
          if HitWay(d.view, d.flow) = WAYS then
            victim := FreeWay(d.view, WAYS);
            if victim != WAYS then
              next_enter[l].write[victim].valid := true;
              next_enter[l].write[victim].source := INSTALL;
              next_enter[l].write[victim].data := NewEntry(d.flow);
            end;
          end;
        end;

        if d.valid & d.kind = SCRUB_READ then
          for i : way_t do
            if scrubbed[i] then
              -- done in an earlier read of this pass
            elsif Dead(d.view[i]) then
              next_enter[l].write[i].valid := true;
              next_enter[l].write[i].source := SCRUB_CLEAR;
              next_enter[l].write[i].data := InvalidEntry();
            elsif Live(d.view[i]) & d.view[i].age < AGE_MAX then
              next_enter[l].write[i].valid := true;
              next_enter[l].write[i].source := SCRUB_AGE;
              next_enter[l].write[i].data := d.view[i];
              next_enter[l].write[i].data.age := d.view[i].age + 1;
            end;
          end;
        end;
      end;
    end;

    -- Read: select the buffer data, override the SRAM data
    for l : lane_t do
      alias r : read_stage[l] do
        undefine next_decide[l];
        next_decide[l].valid := r.valid;
        if r.valid then
          next_decide[l].kind := r.kind;
          if r.kind != SCRUB_READ then
            next_decide[l].flow := r.flow;
          end;
          next_decide[l].added := r.added;
          for i : way_t do
            assert r.select[i] = PUB_DEPTH | r.select[i] < before "select beyond the buffer";
            if r.select[i] = PUB_DEPTH then
              e := sram[i];
            else
              e := buffer.slot[r.select[i]].data;
            end;
            assert SameEntry(e, Newest(i, before - r.added)) "lookup reads other data than the newest write before its search";
            next_decide[l].view[i] := e;
          end;
        end;
      end;
    end;

    -- Search: lanes, or the install or scrub lookup of a slot
    for l : lane_t do
      undefine next_read[l];
      next_read[l].valid := false;
    end;
    if slot_use = INSTALL_SLOT then
      next_read[0].valid := true;
      next_read[0].kind := INSTALL_LOOKUP;
      next_read[0].flow := install_flow;
      install_due := false;
    elsif slot_use = SCRUB_SLOT then
      next_read[0].valid := true;
      next_read[0].kind := SCRUB_READ;
      scrub := SCRUB_BUSY;
    else
      if lane0 != IDLE then
        next_read[0].valid := true;
        next_read[0].kind := LOOKUP;
        next_read[0].flow := (lane0 = FLOW_1 ? 1 : 0);
      end;
      if lane1 != IDLE then
        next_read[1].valid := true;
        next_read[1].kind := LOOKUP;
        next_read[1].flow := (lane1 = FLOW_1 ? 1 : 0);
      end;
    end;
    for l : lane_t do
      if next_read[l].valid then
        for i : way_t do
          next_read[l].select[i] := SelectOf(i, before);
        end;
      end;
    end;

    -- Write slot: the oldest entry goes to both replicas at the edge
    if slot_use = WRITE_SLOT then
      assert before > 0 "write slot with an empty buffer";
      head := buffer.slot[0];
      sram[head.way] := head.data;
      for i : index_t do
        if i + 1 < buffer.count then
          buffer.slot[i] := buffer.slot[i + 1];
        end;
      end;
      buffer.count := buffer.count - 1;
      undefine buffer.slot[buffer.count];
    end;

    -- Count the entries added since each lookup in flight searched
    for l : lane_t do
      if next_read[l].valid then
        next_read[l].added := entering;
      end;
      if next_decide[l].valid then
        next_decide[l].added := (next_decide[l].added + entering > PUB_DEPTH ? PUB_DEPTH : next_decide[l].added + entering);
      end;
      if next_enter[l].valid then
        next_enter[l].added := (next_enter[l].added + entering > PUB_DEPTH ? PUB_DEPTH : next_enter[l].added + entering);
      end;
    end;
    read_stage := next_read;
    decide_stage := next_decide;
    enter_stage := next_enter;

    -- Limiters
    if slot_use != NO_SLOT then
      since_slot := 0;
    elsif since_slot < SLOT_GAP - 1 then
      since_slot := since_slot + 1;
    end;
    if learned then
      since_learn := 0;
    elsif since_learn < LEARN_GAP - 1 then
      since_learn := since_learn + 1;
    end;

    -- Choose the next cycle's slot: install lookup, buffer write, then scrub read
    requested := head_ready | install_due | scrub = SCRUB_DUE;
    slot_use := NO_SLOT;
    if requested & since_slot = SLOT_GAP - 1 then
      if install_due then
        slot_use := INSTALL_SLOT;
      elsif head_ready then
        slot_use := WRITE_SLOT;
      else
        slot_use := SCRUB_SLOT;
      end;
    end;
  end;
end;

-- Commands and the scrub timer act at a clock edge. A tree-state command is
-- accepted whatever the buffer holds and acknowledged in the next cycle.

rule "activate"
  !install_busy & tree = FREE & passes = 2
==>
var e : entry_t;
begin
  -- The generation that the index reuses must hold no entry. Older copies
  -- that a newer buffer entry hides do not count.
  for i : way_t do
    e := Logical(i);
    assert !OldGeneration(e) "reused generation still in the table";
    Shift(sram[i]);
  end;
  for i : index_t do
    if i < buffer.count then
      Shift(buffer.slot[i].data);
    end;
  end;
  for l : lane_t do
    for i : way_t do
      if decide_stage[l].valid then
        assert !OldGeneration(decide_stage[l].view[i]) "reused generation still in the pipeline";
        Shift(decide_stage[l].view[i]);
      end;
      if enter_stage[l].valid then
        if enter_stage[l].write[i].valid then
          assert !OldGeneration(enter_stage[l].write[i].data) "reused generation still in the pipeline";
          Shift(enter_stage[l].write[i].data);
        end;
      end;
    end;
  end;
  tree := ACTIVE;
end;

rule "drain"
  !install_busy & tree = ACTIVE
==>
begin
  tree := DRAINING;
end;

rule "check"
  !install_busy & tree = DRAINING
==>
begin
  tree := FREE;
  passes := 0;
end;

ruleset f : flow_t do
  rule "install"
    !install_busy & tree = ACTIVE
  ==>
  begin
    install_due := true;
    install_busy := true;
    install_flow := f;
  end;
end;

rule "scrub timer expires"
  scrub = SCRUB_IDLE
==>
begin
  scrub := SCRUB_DUE;
end;

-- Properties

function Duplicate() : boolean;
var a : entry_t;
    b : entry_t;
begin
  a := Logical(0);
  b := Logical(1);
  if Live(a) & Live(b) then
    return a.flow = b.flow;
  end;
  return false;
end;

invariant "no flow has two live entries"
  !Duplicate();
