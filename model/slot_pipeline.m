-- slot table pipeline of rdc_top, one rule per clk_core cycle

const
  SLOTS: 4;
  QUEUE: 4;
  DRAIN: 16;
  NONE: SLOTS;

type
  Slot: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  Half: 0..1;
  QueueCount: 0..QUEUE;
  ResetAge: 0..2;
  Toggle: 0..2;

  SlotEntry: record
    allocated: boolean;
    done: array [Half] of boolean;
    poison: boolean;
  end;

  Write: record
    valid: boolean;
    slot: Slot;
  end;

var
  -- rdc_slots
  entry: array [Slot] of SlotEntry;

  -- what each line must return, kept beside the design
  live: array [Slot] of boolean;
  written: array [Slot] of array [Half] of boolean;
  tagged: array [Slot] of boolean;

  -- partitions, channel h carries half h
  outstanding: array [Half] of array [Slot] of boolean;
  off: array [Half] of boolean;
  age: array [Half] of ResetAge;

  -- rdc_xbar
  held: array [Half] of Write;

  -- rdc_pick
  stage2: SlotOrNone;
  pointer: Slot;
  reading: boolean;
  queue: QueueCount;

-- bank pair {slot[1:0]} and tag memory word {slot[7:1]} of the full design, with one pool
function Pair(s: Slot): 0..1;
begin
  return s % 2;
end;

function Word(s: Slot): 0..SLOTS/2-1;
begin
  return s / 2;
end;

function Offered(h: Half; f: SlotOrNone): boolean;
begin
  if f = NONE then
    return true;
  end;
  return outstanding[h][f];
end;

function Finished(s: Slot): boolean;
begin
  return entry[s].allocated & entry[s].done[0] & entry[s].done[1];
end;

startstate
begin
  for s: Slot do
    entry[s].allocated := false;
    entry[s].done[0] := false;
    entry[s].done[1] := false;
    entry[s].poison := false;
    live[s] := false;
    written[s][0] := false;
    written[s][1] := false;
    tagged[s] := false;
  end;
  for h: Half do
    for s: Slot do
      outstanding[h][s] := false;
    end;
    off[h] := false;
    age[h] := 0;
    undefine held[h];
    held[h].valid := false;
  end;
  stage2 := NONE;
  pointer := 0;
  reading := false;
  queue := 0;
end;

-- one clk_core cycle with its inputs: a line at the splitter, a fill offered by each
-- partition, rsp_ready and a change of one channel's synchronized reset
procedure Cycle(request: boolean; fill0: SlotOrNone; fill1: SlotOrNone; ready: boolean; toggle: Toggle);
var fill: array [Half] of SlotOrNone;
    read: boolean;
    picked: SlotOrNone;
    candidate: SlotOrNone;
    blocked: boolean;
    free: SlotOrNone;
    next: Slot;
    wait: boolean;
    landing: array [Half] of Write;
    flush: array [Half] of boolean;
    released: SlotOrNone;
begin
  fill[0] := fill0;
  fill[1] := fill1;

  -- picker stage 2: pair and tag memory read, unless a held write owns a bank of the pair
  picked := stage2;
  read := false;
  if picked != NONE then
    blocked := false;
    for h: Half do
      if held[h].valid & Pair(held[h].slot) = Pair(picked) then
        blocked := true;
      end;
    end;
    read := !blocked & queue + (reading ? 1 : 0) < QUEUE;
  end;

  -- picker stage 1: round-robin find-first, masking the slot in stage 2
  candidate := NONE;
  for i: Slot do
    next := (pointer + i) % SLOTS;
    if candidate = NONE & Finished(next) & next != stage2 then
      candidate := next;
    end;
  end;

  -- allocation sees the free vector as it stood at the clock edge
  free := NONE;
  for s: Slot do
    if free = NONE & !entry[s].allocated then
      free := s;
    end;
  end;

  for h: Half do
    flush[h] := off[h] & age[h] = 1;
    landing[h] := held[h];
  end;

  -- bank pair read and release
  released := NONE;
  if read then
    assert live[picked] "line returned twice";
    assert Finished(picked) "line returned before both fragments";
    assert tagged[picked] "tag memory not written for this line";
    if !entry[picked].poison then
      for h: Half do
        assert written[picked][h] "line read before its data were written";
      end;
    end;
    live[picked] := false;
    released := picked;
  end;

  -- held writes go first
  for h: Half do
    if landing[h].valid then
      assert entry[landing[h].slot].allocated & entry[landing[h].slot].done[h]
        "held write lands in a slot that is not waiting for it";
      written[landing[h].slot][h] := true;
      undefine held[h];
      held[h].valid := false;
    end;
  end;

  -- fills; a channel in reset is ignored
  for h: Half do
    if fill[h] != NONE then
      outstanding[h][fill[h]] := false;
      if !off[h] then
        assert entry[fill[h]].allocated & !entry[fill[h]].done[h] "fill of a fragment that is not pending";
        entry[fill[h]].done[h] := true;
        wait := false;
        if read then
          wait := Pair(fill[h]) = Pair(picked);
        end;
        if landing[h].valid then
          wait := wait | Pair(landing[h].slot) = Pair(fill[h]);
        end;
        if wait then
          held[h].valid := true;
          held[h].slot := fill[h];
        else
          written[fill[h]][h] := true;
        end;
      end;
    end;
  end;

  -- flush one cycle after the synchronized reset; the partition's core side is cleared with it
  for h: Half do
    if flush[h] then
      for s: Slot do
        if entry[s].allocated & !entry[s].done[h] then
          entry[s].done[h] := true;
          entry[s].poison := true;
        end;
        outstanding[h][s] := false;
      end;
    end;
  end;

  -- allocation and issue; an issue to a channel in reset completes at once, poisoned
  if request & free != NONE then
    if read then
      cover "tag memory read and write of one word in one cycle" Word(picked) = Word(free);
    end;
    entry[free].allocated := true;
    entry[free].poison := false;
    live[free] := true;
    tagged[free] := true;
    for h: Half do
      entry[free].done[h] := off[h];
      if off[h] then
        entry[free].poison := true;
      else
        outstanding[h][free] := true;
      end;
    end;
  end;

  if released != NONE then
    entry[released].allocated := false;
    entry[released].done[0] := false;
    entry[released].done[1] := false;
    entry[released].poison := false;
    written[released][0] := false;
    written[released][1] := false;
    tagged[released] := false;
  end;

  -- picker registers
  if picked = NONE | read then
    stage2 := candidate;
    if candidate != NONE then
      pointer := (candidate + 1) % SLOTS;
    end;
  end;

  -- response queue, filled against its free-entry count
  if ready & queue > 0 then
    queue := queue - 1;
  end;
  if reading then
    assert queue < QUEUE "response queue overflow";
    queue := queue + 1;
  end;
  reading := read;

  -- synchronized channel resets
  for h: Half do
    if off[h] & age[h] < 2 then
      age[h] := age[h] + 1;
    end;
  end;
  if toggle != 2 then
    if off[toggle] then
      off[toggle] := false;
      age[toggle] := 0;
    else
      off[toggle] := true;
      age[toggle] := 0;
    end;
  end;
end;

function Drained(): boolean;
begin
  return !reading & queue = 0 & stage2 = NONE
       & forall s: Slot do !entry[s].allocated endforall
       & forall h: Half do !held[h].valid & !off[h] endforall;
end;

function FirstOutstanding(h: Half): SlotOrNone;
begin
  for s: Slot do
    if outstanding[h][s] then
      return s;
    end;
  end;
  return NONE;
end;

ruleset request: boolean; fill0: SlotOrNone; fill1: SlotOrNone; ready: boolean; toggle: Toggle do
  rule "clock"
    Offered(0, fill0) & Offered(1, fill1)
    & (toggle = 2 | !off[toggle] | age[toggle] = 2)
  ==>
  begin
    Cycle(request, fill0, fill1, ready, toggle);
  end;
end;

-- traffic stops: every partition returns its fragments, the host takes every line and a
-- channel leaves reset as soon as it may; the pipeline must then empty
rule "drain"
  !Drained()
==>
var toggle: Toggle;
    cycles: 0..DRAIN;
begin
  cycles := 0;
  while !Drained() do
    assert cycles < DRAIN "pipeline still busy after traffic stopped";
    toggle := 2;
    for h: Half do
      if off[h] & age[h] = 2 then
        toggle := h;
      end;
    end;
    Cycle(false, FirstOutstanding(0), FirstOutstanding(1), true, toggle);
    cycles := cycles + 1;
  end;
end;

invariant "slot allocated exactly while its line is owed"
  forall s: Slot do entry[s].allocated = live[s] endforall;

invariant "fragment in a partition is pending"
  forall h: Half do forall s: Slot do
    !outstanding[h][s] | (entry[s].allocated & !entry[s].done[h])
  endforall endforall;

cover "fill write held behind a picker read"
  exists h: Half do held[h].valid endexists;

cover "line with a flushed half picked"
  stage2 != NONE & entry[stage2].poison;
