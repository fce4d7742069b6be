-- Gumala-CIE slice pipeline, one set

const
  WAYS : 2;
  LANES : 2;
  FLOWS : 2;
  PUB_DEPTH : 3;
  RESERVED : 2;
  AGE_MAX : 3;
  TGENS : 2;
  SLOT_GAP : 4;
  LEARN_GAP : 4;
  RETRIES : 3;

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

  write_t : record
    valid : boolean;
    source : source_t;
    way : way_t;
    data : entry_t;
  end;

  buffer_t : record
    count : count_t;
    slot : array [index_t] of write_t;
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

  tree_state_t : enum { FREE, ACTIVE, DRAINING };
  scrub_t : enum { SCRUB_IDLE, SCRUB_DUE, SCRUB_BUSY };
  input_t : enum { IDLE, FLOW_0, FLOW_1 };

var
  sram : array [way_t] of entry_t;
  buffer : buffer_t;
  read_stage : array [lane_t] of read_stage_t;
  decide_stage : array [lane_t] of decide_stage_t;
  tree : tree_state_t;
  passes : 0..2;
  install_due : boolean;
  install_busy : boolean;
  install_flow : flow_t;
  install_retries : retry_t;
  scrub : scrub_t;
  since_slot : gap_t;
  since_learn : learn_gap_t;
  passed_over : 0..2;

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

function Logical(w : way_t) : entry_t;
begin
  return Newest(w, buffer.count);
end;

function SelectOf(w : way_t) : select_t;
var s : select_t;
begin
  s := PUB_DEPTH;
  for i : index_t do
    if i < buffer.count then
      if buffer.slot[i].way = w then
        s := i;
      end;
    end;
  end;
  return s;
end;

-- Buffer entries that entered after a lookup searched are the last `added` ones
function AddedSince(w : way_t; added : count_t) : boolean;
begin
  for i : index_t do
    if i < buffer.count & i + added >= buffer.count then
      if buffer.slot[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeWay(view : array [way_t] of entry_t) : select_t;
var w : select_t;
begin
  -- Invalid way first, way 0 before way 1
  for i : way_t do
    if !view[i].valid then
      return i;
    end;
  end;
  -- Else the dead way of the higher age, way 0 on a tie
  w := WAYS;
  for i : way_t do
    if Dead(view[i]) then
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
var w : select_t;
begin
  w := WAYS;
  for i : way_t do
    if Live(view[i]) then
      if view[i].flow = f then
        assert w = WAYS "lookup hits two ways";
        w := i;
      end;
    end;
  end;
  return w;
end;

procedure Shift(var e : entry_t);
begin
  if e.valid then
    e.tgen := (e.tgen + 1) % TGENS;
  end;
end;

-- Buffer entries from the pipeline

function Room(extra : count_t) : boolean;
begin
  return buffer.count + extra < PUB_DEPTH - RESERVED + 1;
end;

procedure Enter(x : write_t);
var old : entry_t;
begin
  old := Logical(x.way);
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
  buffer.slot[buffer.count] := x;
  buffer.count := buffer.count + 1;
end;

startstate "after reset"
begin
  for w : way_t do
    sram[w] := InvalidEntry();
  end;
  undefine buffer;
  buffer.count := 0;
  for l : lane_t do
    undefine read_stage[l];
    read_stage[l].valid := false;
    undefine decide_stage[l];
    decide_stage[l].valid := false;
  end;
  tree := FREE;
  passes := 2;
  install_due := false;
  install_busy := false;
  undefine install_flow;
  install_retries := 0;
  scrub := SCRUB_IDLE;
  since_slot := SLOT_GAP - 1;
  since_learn := LEARN_GAP - 1;
  passed_over := 0;
end;

function SlotRequested() : boolean;
begin
  return buffer.count > 0 | install_due | scrub = SCRUB_DUE;
end;

function SlotNow() : boolean;
begin
  return SlotRequested() & since_slot = SLOT_GAP - 1;
end;

-- One clock cycle

ruleset lane0 : input_t; lane1 : input_t do
  rule "cycle"
    SlotNow() -> lane0 = IDLE & lane1 = IDLE
  ==>
  var w : array [lane_t] of write_t;
      clearing : array [way_t] of write_t;
      age : array [way_t] of write_t;
      hit : select_t;
      victim : select_t;
      entering : count_t;
      learned : boolean;
      same : boolean;
      scrub_done : boolean;
      scrub_retry : boolean;
      slot : boolean;
      use_install : boolean;
      use_write : boolean;
      use_scrub : boolean;
      next_read : array [lane_t] of read_stage_t;
      next_decide : array [lane_t] of decide_stage_t;
      head : write_t;
      e : entry_t;
  begin
    -- Decide: tree state, hit, and the write of each lane
    undefine w;
    undefine clearing;
    undefine age;
    for l : lane_t do
      w[l].valid := false;
    end;
    for i : way_t do
      clearing[i].valid := false;
      age[i].valid := false;
    end;
    scrub_done := false;
    scrub_retry := false;

    for l : lane_t do
      alias d : decide_stage[l] do
        if d.valid & d.kind = LOOKUP then
          hit := HitWay(d.view, d.flow);
          if hit != WAYS then
            if d.view[hit].age != 0 then
              w[l].valid := true;
              w[l].source := REFRESH;
              w[l].way := hit;
              w[l].data := d.view[hit];
              w[l].data.age := 0;
            end;
          elsif tree = ACTIVE then
            victim := FreeWay(d.view);
            if victim != WAYS then
              w[l].valid := true;
              w[l].source := LEARN;
              w[l].way := victim;
              w[l].data.valid := true;
              w[l].data.flow := d.flow;
              w[l].data.tgen := 0;
              w[l].data.age := 0;
            end;
          end;
        end;
      end;
    end;

    -- Check each lane write on entry
    same := w[0].valid & w[1].valid;
    if same then
      same := w[0].way = w[1].way;
    end;
    for l : lane_t do
      if w[l].valid then
        if same | AddedSince(w[l].way, decide_stage[l].added) then
          w[l].valid := false;
        end;
      end;
      -- A learn is dropped when any write to its set entered after its search
      if w[l].valid & w[l].source = LEARN then
        if exists i : way_t do AddedSince(i, decide_stage[l].added) end then
          w[l].valid := false;
        end;
      end;
    end;

    -- Admit at most one learn in four cycles, and keep the reserved entries free
    learned := false;
    entering := 0;
    for l : lane_t do
      if w[l].valid & w[l].source = LEARN then
        if learned | since_learn != LEARN_GAP - 1 then
          w[l].valid := false;
        end;
      end;
      if w[l].valid then
        if Room(entering) then
          entering := entering + 1;
          if w[l].source = LEARN then
            learned := true;
          end;
        else
          w[l].valid := false;
        end;
      end;
    end;

    -- Install and scrub lookups use lane 0 in a slot
    alias d : decide_stage[0] do
      -- An install repeats its lookup when any write to the set entered after its search
      if d.valid & d.kind = INSTALL_LOOKUP & exists i : way_t do AddedSince(i, d.added) end then
        assert install_retries < RETRIES "install lookup repeated without bound";
        install_retries := install_retries + 1;
        install_due := true;
      elsif d.valid & d.kind = INSTALL_LOOKUP then
        hit := HitWay(d.view, d.flow);
        if hit = WAYS then
          victim := FreeWay(d.view);
          if victim != WAYS then
            w[0].valid := true;
            w[0].source := INSTALL;
            w[0].way := victim;
            w[0].data.valid := true;
            w[0].data.flow := d.flow;
            w[0].data.tgen := 0;
            w[0].data.age := 0;
            entering := entering + 1;
          end;
        end;
        install_busy := false;
        undefine install_flow;
        install_retries := 0;
      end;

      if d.valid & d.kind = SCRUB_READ then
        for i : way_t do
          if Dead(d.view[i]) then
            clearing[i].valid := true;
            clearing[i].source := SCRUB_CLEAR;
            clearing[i].way := i;
            clearing[i].data := InvalidEntry();
          elsif Live(d.view[i]) & d.view[i].age < AGE_MAX then
            age[i].valid := true;
            age[i].source := SCRUB_AGE;
            age[i].way := i;
            age[i].data := d.view[i];
            age[i].data.age := d.view[i].age + 1;
          end;
        end;
        scrub_done := true;
        for i : way_t do
          if clearing[i].valid | age[i].valid then
            if AddedSince(i, d.added) | !Room(entering) then
              clearing[i].valid := false;
              age[i].valid := false;
              scrub_retry := true;
            else
              entering := entering + 1;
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
            if r.select[i] = PUB_DEPTH then
              e := sram[i];
            else
              e := buffer.slot[r.select[i]].data;
            end;
            assert SameEntry(e, Newest(i, buffer.count - r.added)) "lookup reads other data than the newest write before its search";
            next_decide[l].view[i] := e;
          end;
        end;
      end;
    end;

    -- Slot use: install lookup, scrub read, or buffer write, which is passed over at most twice
    slot := SlotNow();
    use_install := false;
    use_write := false;
    use_scrub := false;
    if slot then
      if install_due & (buffer.count = 0 | passed_over < 2) then
        use_install := true;
      elsif scrub = SCRUB_DUE & (buffer.count = 0 | passed_over < 2) then
        use_scrub := true;
      else
        use_write := true;
      end;
    end;

    -- Search: match the set against the buffer and read the SRAM
    for l : lane_t do
      undefine next_read[l];
      next_read[l].valid := false;
    end;
    if use_install then
      next_read[0].valid := true;
      next_read[0].kind := INSTALL_LOOKUP;
      next_read[0].flow := install_flow;
    elsif use_scrub then
      next_read[0].valid := true;
      next_read[0].kind := SCRUB_READ;
      undefine next_read[0].flow;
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
          next_read[l].select[i] := SelectOf(i);
        end;
        next_read[l].added := 0;
      end;
    end;

    -- Clock edge: the buffer head goes to both replicas, then new writes enter
    if use_write then
      assert buffer.count > 0 "write slot with an empty buffer";
      assert forall l : lane_t do !next_read[l].valid end "buffer written while a lookup searches";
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
    for l : lane_t do
      if w[l].valid then
        Enter(w[l]);
      end;
    end;
    for i : way_t do
      if clearing[i].valid then
        Enter(clearing[i]);
      end;
      if age[i].valid then
        Enter(age[i]);
      end;
    end;

    -- Count the entries added since each lookup in flight searched
    for l : lane_t do
      if next_read[l].valid then
        next_read[l].added := entering;
      end;
      if next_decide[l].valid then
        next_decide[l].added := (next_decide[l].added + entering > PUB_DEPTH ? PUB_DEPTH : next_decide[l].added + entering);
      end;
    end;
    read_stage := next_read;
    decide_stage := next_decide;

    -- Scrubber
    if use_scrub then
      scrub := SCRUB_BUSY;
    end;
    if scrub_done then
      if scrub_retry then
        scrub := SCRUB_DUE;
      else
        scrub := SCRUB_IDLE;
        if tree = FREE & passes < 2 then
          passes := passes + 1;
        end;
      end;
    end;

    -- Limiters
    if slot then
      since_slot := 0;
    elsif since_slot < SLOT_GAP - 1 then
      since_slot := since_slot + 1;
    end;
    if learned then
      since_learn := 0;
    elsif since_learn < LEARN_GAP - 1 then
      since_learn := since_learn + 1;
    end;
    if use_install | use_scrub then
      if buffer.count > 0 then
        passed_over := passed_over + 1;
      end;
    elsif use_write then
      passed_over := 0;
    end;

    -- Install lookup waits for a slot
    if use_install then
      install_due := false;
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
    assert !(e.valid & e.tgen = TGENS - 1) "reused generation still in the table";
    Shift(sram[i]);
  end;
  for i : index_t do
    if i < buffer.count then
      Shift(buffer.slot[i].data);
    end;
  end;
  for l : lane_t do
    if decide_stage[l].valid then
      for i : way_t do
        assert !(decide_stage[l].view[i].valid & decide_stage[l].view[i].tgen = TGENS - 1) "reused generation still in the pipeline";
        Shift(decide_stage[l].view[i]);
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
