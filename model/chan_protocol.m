-- channel protocol of one rdc_chan partition and its channel

const
  TAGS: 2;
  CREDITS: 2;
  SLOTS: 3;
  DEPTH: 2;

type
  Tag: 0..TAGS-1;
  Slot: scalarset(SLOTS);
  Generation: 0..1;
  Beat: 0..1;
  CreditCount: 0..CREDITS;
  FifoCount: 0..DEPTH;
  FifoIndex: 0..DEPTH-1;

  -- a fragment is known by its slot and the generation of that slot
  Request: record
    slot: Slot;
    generation: Generation;
  end;

  -- beat data carry the fragment they answer, so a misplaced beat shows
  Data: record
    slot: Slot;
    generation: Generation;
    beat: Beat;
    read_error: boolean;
    junk: boolean;
  end;

  TagState: enum { Free, Wait0, Wait1, Done, Late, LateDone, Orphan };
  QueueState: enum { Empty, Queued, Returning };
  Status: enum { Good, ReadError, Timeout };
  Reception: enum { Accepted, LateBeat, OrphanBeat, Unexpected };
  CommandState: enum { Absent, Expect0, Expect1 };

  TagEntry: record
    state: TagState;
    slot: Slot;
    generation: Generation;
    beat0: Data;
    beat1: Data;
    read_error: boolean;
    queue: QueueState;
    status: Status;
  end;

  Command: record
    state: CommandState;
    slot: Slot;
    generation: Generation;
  end;

var
  -- core side and top
  pending: array [Slot] of boolean;
  generation: array [Slot] of Generation;
  fifo: array [FifoIndex] of Request;
  fifo_count: FifoCount;
  core_pin: boolean;
  top_reset: boolean;
  top_down: boolean;
  core_reset: boolean;
  core_sees_channel: boolean;

  -- partition channel side
  tag: array [Tag] of TagEntry;
  credits: CreditCount;
  down: boolean;
  channel_reset: boolean;
  channel_sees_core: boolean;

  -- channel
  command: array [Tag] of Command;
  owed: CreditCount;
  pin: boolean;
  initial_due: boolean;

  stopped: boolean;

procedure FreeTag(t: Tag);
begin
  undefine tag[t];
  tag[t].state := Free;
  tag[t].queue := Empty;
end;

procedure Enqueue(t: Tag);
begin
  assert tag[t].queue = Empty "completion queue holds a tag twice";
  tag[t].queue := Queued;
end;

procedure Pop();
begin
  for i: FifoIndex do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure FlushFifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

function FirstFree(): Tag;
begin
  for t: Tag do
    if tag[t].state = Free then
      return t;
    end;
  end;
  error "no free tag";
end;

-- top's flush or the core reset: every fragment in flight is given up
procedure ResetCore();
begin
  for s: Slot do
    pending[s] := false;
  end;
  core_reset := true;
  -- a channel side still holding from an earlier reset has read none of the new entries
  if channel_sees_core then
    FlushFifo();
  end;
end;

-- the partition's handling of one beat on its read port
procedure Receive(t: Tag; index: Beat; data: Data; read_error: boolean; var kind: Reception);
begin
  kind := Unexpected;
  switch tag[t].state
  case Wait0:
    if index = 0 then
      tag[t].beat0 := data;
      tag[t].read_error := read_error;
      tag[t].state := Wait1;
      kind := Accepted;
    end;
  case Wait1:
    if index = 1 then
      tag[t].beat1 := data;
      if tag[t].read_error | read_error then
        tag[t].status := ReadError;
      else
        tag[t].status := Good;
      end;
      undefine tag[t].read_error;
      Enqueue(t);
      tag[t].state := Done;
      kind := Accepted;
    end;
  case Late:
    -- the tag is released only when both its late beat 1 and the return of its timeout completion are in
    if index = 1 then
      if tag[t].queue = Empty then
        FreeTag(t);
      else
        tag[t].state := LateDone;
      end;
    end;
    kind := LateBeat;
  case Orphan:
    if index = 1 then
      FreeTag(t);
    end;
    kind := OrphanBeat;
  end;
end;

startstate
begin
  for s: Slot do
    pending[s] := false;
    generation[s] := 0;
  end;
  FlushFifo();
  core_pin := false;
  top_reset := false;
  top_down := false;
  core_reset := false;
  core_sees_channel := false;
  for t: Tag do
    FreeTag(t);
    undefine command[t];
    command[t].state := Absent;
  end;
  credits := CREDITS;
  down := false;
  channel_reset := false;
  channel_sees_core := false;
  owed := 0;
  pin := false;
  initial_due := false;
  stopped := false;
end;

-- core side

ruleset s: Slot do
  rule "core issues a fragment"
    !stopped & !core_reset & !core_sees_channel & !pending[s] & fifo_count < DEPTH
  ==>
  begin
    pending[s] := true;
    generation[s] := 1 - generation[s];
    fifo[fifo_count].slot := s;
    fifo[fifo_count].generation := generation[s];
    fifo_count := fifo_count + 1;
  end;
end;

ruleset t: Tag do
  rule "core takes a completion"
    !core_reset & !core_sees_channel & tag[t].queue = Queued
  ==>
  var s: Slot;
  begin
    s := tag[t].slot;
    assert pending[s] "completion of a fragment that is not pending";
    assert generation[s] = tag[t].generation "completion of an earlier fragment of the slot";
    if tag[t].status != Timeout then
      assert !tag[t].beat0.junk & !tag[t].beat1.junk "unexpected beat in the fragment";
      assert tag[t].beat0.slot = s & tag[t].beat0.generation = generation[s]
           & tag[t].beat1.slot = s & tag[t].beat1.generation = generation[s]
        "fragment holds the data of another command";
      assert tag[t].beat0.beat = 0 & tag[t].beat1.beat = 1 "beats out of place";
      assert (tag[t].status = ReadError) = (tag[t].beat0.read_error | tag[t].beat1.read_error) "wrong read error status";
    end;
    pending[s] := false;
    tag[t].queue := Returning;
  end;
end;

-- the read pointer comes back to the channel side
ruleset t: Tag do
  rule "queue pointer returns"
    !channel_reset & !channel_sees_core & tag[t].queue = Returning
  ==>
  begin
    tag[t].queue := Empty;
    if tag[t].state = Done | tag[t].state = LateDone then
      FreeTag(t);
    end;
  end;
end;

rule "rst_core_n asserted"
  !stopped & !core_pin
==>
begin
  core_pin := true;
  ResetCore();
end;

rule "rst_core_n released"
  core_pin & channel_sees_core
==>
begin
  core_pin := false;
end;

rule "core side leaves reset"
  core_reset & !core_pin & !top_reset & !top_down & channel_sees_core
==>
begin
  core_reset := false;
end;

rule "core side sees the channel side reset"
  channel_reset & !core_sees_channel
==>
begin
  core_sees_channel := true;
  FlushFifo();
  for t: Tag do
    if tag[t].queue != Empty then
      FreeTag(t);
    end;
  end;
end;

rule "core side sees the channel side release"
  !channel_reset & core_sees_channel
==>
begin
  core_sees_channel := false;
end;

-- top's synchronized view of rst_chN_n and of down

rule "top sees rst_chN_n"
  pin & !top_reset
==>
begin
  top_reset := true;
  ResetCore();
end;

rule "top sees rst_chN_n released"
  !pin & top_reset
==>
begin
  top_reset := false;
end;

rule "top sees down"
  down & !top_down
==>
begin
  top_down := true;
  ResetCore();
end;

rule "top sees down cleared"
  !down & top_down
==>
begin
  top_down := false;
end;

-- partition channel side

rule "partition sends a command"
  !channel_reset & !channel_sees_core & !down & fifo_count > 0 & credits > 0
  & exists t: Tag do tag[t].state = Free endexists
==>
var t: Tag;
begin
  t := FirstFree();
  tag[t].state := Wait0;
  tag[t].slot := fifo[0].slot;
  tag[t].generation := fifo[0].generation;
  credits := credits - 1;
  if !pin then
    assert command[t].state = Absent "tag allocated twice";
    command[t].state := Expect0;
    command[t].slot := fifo[0].slot;
    command[t].generation := fifo[0].generation;
    assert owed < CREDITS "channel holds more commands than credits";
    owed := owed + 1;
  end;
  Pop();
end;

ruleset t: Tag do
  rule "tag times out"
    !channel_reset & (tag[t].state = Wait0 | tag[t].state = Wait1)
  ==>
  begin
    tag[t].state := Late;
    tag[t].status := Timeout;
    undefine tag[t].beat0;
    undefine tag[t].read_error;
    Enqueue(t);
  end;
end;

-- the head of the request FIFO has waited the timeout for a tag or a credit
rule "channel goes down"
  !channel_reset & !channel_sees_core & !down & fifo_count > 0
  & (credits = 0 | forall t: Tag do tag[t].state != Free endforall)
==>
begin
  down := true;
end;

rule "channel side sees the core reset"
  core_reset & !channel_sees_core
==>
begin
  channel_sees_core := true;
  FlushFifo();
  for t: Tag do
    tag[t].queue := Empty;
    switch tag[t].state
    case Free, Done, LateDone:
      FreeTag(t);
    case Wait0, Wait1, Late:
      tag[t].state := Orphan;
      undefine tag[t].beat0;
      undefine tag[t].beat1;
      undefine tag[t].read_error;
      undefine tag[t].status;
    end;
  end;
end;

rule "channel side sees the core release"
  !core_reset & channel_sees_core
==>
begin
  channel_sees_core := false;
end;

rule "partition channel side enters reset"
  pin & !channel_reset
==>
begin
  channel_reset := true;
  -- a queued completion stays readable until the core side has seen this reset
  for t: Tag do
    if tag[t].queue = Queued & !core_sees_channel then
      tag[t].state := Free;
    else
      FreeTag(t);
    end;
  end;
  credits := 0;
  down := false;
end;

rule "partition channel side leaves reset"
  channel_reset & !pin & core_sees_channel
==>
begin
  channel_reset := false;
end;

-- channel

ruleset t: Tag; read_error: boolean do
  rule "channel returns a beat"
    !pin & command[t].state != Absent
  ==>
  var data: Data;
      index: Beat;
      kind: Reception;
  begin
    data.slot := command[t].slot;
    data.generation := command[t].generation;
    data.read_error := read_error;
    data.junk := false;
    if command[t].state = Expect0 then
      index := 0;
      command[t].state := Expect1;
    else
      index := 1;
      undefine command[t];
      command[t].state := Absent;
    end;
    data.beat := index;
    assert tag[t].state != Free "beat for a free tag";
    assert tag[t].slot = data.slot & tag[t].generation = data.generation "beat written into a reallocated tag";
    Receive(t, index, data, read_error, kind);
    assert kind != Unexpected "beat of an outstanding command taken as unexpected";
  end;
end;

-- a beat that the partition must see as unexpected: a free tag, beat 1 before beat 0, a second beat
ruleset t: Tag; index: Beat do
  rule "channel sends an unexpected beat"
    !stopped & !pin & !channel_reset
    & (tag[t].state = Free | tag[t].state = Done
       | (tag[t].state = Wait0 & index = 1) | (tag[t].state = Wait1 & index = 0))
  ==>
  var data: Data;
      kind: Reception;
      before: TagEntry;
  begin
    undefine data;
    data.junk := true;
    data.read_error := false;
    data.beat := index;
    before := tag[t];
    Receive(t, index, data, false, kind);
    assert kind = Unexpected "unexpected beat accepted";
    assert tag[t] = before "unexpected beat changed its tag";
  end;
end;

rule "channel returns a credit"
  !pin & owed > 0
==>
begin
  owed := owed - 1;
  assert !channel_reset "credit returned during the partition reset";
  assert credits < CREDITS "credit counter overflow";
  credits := credits + 1;
end;

rule "rst_chN_n asserted"
  !stopped & !pin
==>
begin
  pin := true;
  for t: Tag do
    undefine command[t];
    command[t].state := Absent;
  end;
  owed := 0;
  initial_due := false;
end;

-- the minimum reset length covers every synchronizer
rule "rst_chN_n released"
  pin & channel_reset & top_reset & core_sees_channel
==>
begin
  pin := false;
  initial_due := true;
end;

-- sixteen channel cycles after the release, so after the partition has left reset
rule "channel sends its initial credits"
  initial_due & !channel_reset
==>
begin
  assert credits = 0 "credits before the initial credits";
  credits := CREDITS;
  initial_due := false;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

invariant "credits conserved"
  pin | channel_reset | initial_due | credits + owed = CREDITS;

invariant "channel and partition agree on tags"
  forall t: Tag do
    command[t].state = Absent
    | (tag[t].state != Free & tag[t].slot = command[t].slot & tag[t].generation = command[t].generation)
  endforall;

liveness "after traffic stops every tag and credit returns"
  !stopped | fifo_count = 0 & owed = 0 & credits = CREDITS & !pin & !channel_reset
  & forall s: Slot do !pending[s] endforall
  & forall t: Tag do tag[t].state = Free & tag[t].queue = Empty endforall;

cover "timeout completion and late beat 1 before its pointer returns"
  exists t: Tag do tag[t].state = LateDone endexists;

cover "orphan freed after the core side left reset"
  !core_reset & exists t: Tag do tag[t].state = Orphan endexists;

cover "orphan of a down channel"
  top_down & exists t: Tag do tag[t].state = Orphan endexists;

cover "completion taken after the channel side entered reset"
  channel_reset & exists t: Tag do tag[t].queue = Returning endexists;
