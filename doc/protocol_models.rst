Protocol models
===============

Two Murphi models check the channel protocol of ``rdc_chan`` and the slot
table pipeline of ``rdc_top`` at the smallest size at which requests collide.
They are explicit-state models for rumur (Debian package ``rumur``), and
``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and
runs it on four threads with a limit of 300 s.
A model passes only when its verifier ends within that limit and reports no
error, and an unhit cover property counts as an error.
``make model-mutants`` runs one deliberately faulty copy of each model, made
by ``sed`` under ``build/model/mutants``, and fails unless both report an error.
``make model-tools`` installs rumur.
The runs are outside CI.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
     - result
   * - ``model/chan_protocol.m``
     - 2 tags, 2 credits, 3 fragments, request FIFO of 2
     - 5,175,068
     - 31,983,658
     - 66 s
     - no error, 4 covers hit
   * - ``model/slot_pipeline.m``
     - 4 slots, 2 channels, 2 bank pairs, response queue of 4
     - 1,660,645
     - 52,223,165
     - 137 s
     - no error, 3 covers hit

Channel protocol model
----------------------

The model holds one partition, its channel and the core side above it.
Every step is one message or one event of a clock domain, and the
interleaving of the steps is free, so every order of the crossings is
explored.
Fragments are slots 0 to 2 with a generation that changes at each issue,
and the slots form a scalarset, so symmetric states are explored once.

.. list-table::
   :header-rows: 1

   * - part
     - state
   * - core side and top
     - pending fragments with their generation, request FIFO, ``rst_core_n``,
       the top's synchronized view of ``rst_chN_n`` and of down, core side
       reset, and whether the core side has seen the channel side's reset
   * - partition channel side
     - per tag: state, slot, generation, the two store halves, beat 0 error,
       completion queue entry and status; credit counter, down, reset, and
       whether the channel side has seen the core side's reset
   * - channel
     - per tag the command it holds, credits it owes, ``rst_chN_n``, initial
       credits due

A tag is ``Free``, waits for beat 0 or beat 1, is ``Done`` with its completion
queued, is ``Late`` after a timeout and ``LateDone`` when its late beat 1 has
arrived before its timeout completion came back, or is an ``Orphan`` after a
core reset.
A queued completion is taken by the core side, which reads the slot, status and
store entry by tag, and the tag is freed when the read pointer has returned.

The channel returns the two beats of each command in order, with or without
``rd_error``, interleaved freely with other tags, and returns a credit for each
command at any time.
It also sends beats that the partition must see as unexpected: a beat for a
free tag, beat 1 before beat 0, a second beat 0, and any beat after beat 1.
Any waiting tag may time out at any step, and the channel may go down whenever
the head of the request FIFO waits for a tag or a credit.

Resets follow the hand-over of the specification.
The core side leaves reset only when the channel side has seen its reset, and
the channel side only when the core side has seen its reset.
On ``rst_chN_n`` the channel discards its commands at once, and the pin rises
only after the partition, the top and the core side have all seen it.
The channel sends its initial credits only after the partition's channel side
has left reset, which the sixteen-cycle rule of the Interface chapter
guarantees.

Checks:

* ownership: the channel never receives a command for a tag it still holds, and
  every beat finds its tag allocated to the command that the beat answers;
* data and order: a good or read-error completion holds beat 0 and beat 1 of
  its own fragment in their places, no unexpected beat, and the read error
  status of its beats;
* exactly one completion: a completion finds its fragment pending with the same
  generation, and a tag is never queued twice;
* an unexpected beat is classified as unexpected and changes nothing in its tag,
  store entry included;
* credits are conserved outside a channel reset, and the counter never
  overflows;
* no deadlock: after traffic stops (no issue, no new reset, no unexpected
  beat), a state is reachable in which every fragment has completed, every tag
  is free, every credit is back and the request FIFO is empty.

The model leaves out the timer values (a timeout may strike at any time), the
configuration transfer, the event counters, the fill skid buffer, more than one
fragment a step, and data values beyond the identity of the fragment.

Slot pipeline model
-------------------

The model advances ``rdc_slots``, ``rdc_xbar`` and ``rdc_pick`` one clock cycle
per rule, with all updates of a cycle computed from the state at its clock
edge.
The inputs of a cycle are a line at the splitter, one fill offered by each
partition (any fragment it holds), ``rsp_ready`` and a change of one channel's
synchronized reset.
Channel h carries half h of every line, which is the case of one slot pool.
Slot s lies in bank pair s mod 2 and tag memory word s div 2, as
``slot[1:0]`` and ``slot[7:1]`` do in the full design.

Each cycle performs, in this order of priority:

#. stage 2 reads the bank pair and tag memory of its slot and releases the slot
   at the end of the cycle, unless a held write owns a bank of the pair or the
   response queue has no free entry counting the read in flight;
#. stage 1 finds the first finished slot from the round-robin pointer, masking
   the slot held in stage 2, and loads stage 2 when it is empty or read;
#. a write held from the previous cycle is written first;
#. a fill updates its slot's done bit and writes its bank, unless the pair is
   being read or the held write of its stream takes the same bank, in which
   case it is held for the next cycle;
#. fills of a channel whose synchronized reset is high are ignored, and one
   cycle after it rises every fragment still pending on that channel is
   completed as poisoned and the partition's fragments are dropped;
#. allocation takes the first free slot as it stood at the clock edge and
   issues both fragments, and a fragment for a channel in reset completes at
   once as poisoned.

A synchronized reset stays high for at least two cycles.

Checks:

* each line is read exactly once, both halves done, its tag memory entry
  written for this allocation, and each unpoisoned half written before the read;
* a slot is allocated exactly while its line is owed, so a released slot is
  never picked and no slot leaks;
* a fill finds its fragment pending, and a partition holds only pending
  fragments, so a flushed fragment is never completed by a stale fill;
* a held write lands in the slot that is waiting for it;
* the response queue never overflows;
* no deadlock: from every reachable state, with no new lines, every partition
  returning its fragments, ``rsp_ready`` high and each reset released when it
  may, the pipeline is empty within 16 cycles (the longest drain found is
  9 cycles).

The model leaves out data values (a flag per half records a write for the
current allocation), the contents of the tag memory, the second pool, bank
addresses, the 256-bit find-first and its split over two stages, the clock
gates, issue backpressure, ``fill_ready`` and the partitions' own protocol,
which the channel protocol model covers.

Findings
--------

Each finding below is a counterexample that a model gave for a literal reading
of the specification.
The models now hold the rule that removes it, and each rule needs a bench test.

.. list-table::
   :header-rows: 1

   * - case found
     - rule
   * - A tag times out and its timeout completion is queued.
       Its late beat 1 arrives before the core side has read the completion,
       the tag is freed and given to the next command, and the core side then
       reads the new command's slot for the old completion, or the tag is
       queued twice.
     - A timed-out tag is freed only when both its late beat 1 has arrived and
       its completion has been taken and the read pointer has returned.
   * - A fragment is sent just after ``rst_core_n`` and becomes an orphan.
       After the core side leaves reset, the orphan's timer expires and a
       timeout completion reaches a slot that is no longer waiting for it.
     - Orphans have no timer and never enter the completion queue.
   * - A completion is queued when ``rst_chN_n`` clears the channel side.
       The core side, which has not yet seen the reset, reads the cleared
       entry and sends a fill with a wrong slot or status.
     - Until the core side has seen a channel reset, the reset leaves the
       queue entries, and the slot, half, status and store entry of every
       queued tag, unchanged.
   * - Beats 0 and 1 of a tag arrive and its completion is queued.
       A further beat 1 for that tag is taken as its beat 1 and queues the
       tag a second time.
     - A beat for a tag whose beat 1 has arrived is unexpected, like a second
       beat 0.
   * - Beats 0 and 1 of a tag arrive and a second beat 0 follows before the
       core side has read the store.
       Writing beats straight into the store puts the unexpected data into a
       good fill.
     - A beat that is dropped writes no part of the fragment store.
   * - Stage 2 reads a slot and the slot is released only when the read data
       return.
       Stage 1 then finds the slot a second time, and the line is returned
       twice.
     - A slot is released at the clock edge that ends its stage 2 read, so
       masking stage 2 is enough; a later release needs stage 1 to mask that
       slot as well.

The tag memory holds two slots a word, and the model reaches a picker read of
one slot in the same cycle as the allocation of the other.
A read and a write of one word in one cycle can therefore happen.
The write is masked to its own slot, and the tag memory model must return the
stored contents for the bits that are not written.

Decisions
---------

* The channel side keeps sending commands from the request FIFO until it sees a
  core reset, and those commands become orphans.
* A core reset during the hold of an earlier one, or a channel reset during the
  hold of an earlier one, is joined to it, so entries written in between are
  dropped with the FIFO or queue.
* A beat of a timed-out tag is late and a beat of an orphan is dropped, so no
  unexpected beat is sent for those tags: the partition cannot tell a spurious
  beat from the real one there.
* A fill and a flush of one fragment cannot meet in the model, because fills of
  a channel in reset are ignored from the cycle its synchronized reset rises.
* Stage 1 is modelled from a round-robin pointer, and stage 2 reads from its
  register in the cycle after the find.

Deliberate faults
-----------------

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``orphan_timeout.m`` (``make model-mutants``)
     - orphans may time out
     - "completion of a fragment that is not pending"
   * - ``unmasked_picker.m`` (``make model-mutants``)
     - stage 1 does not mask stage 2
     - "line returned twice"
   * - late tag freed by its beat 1 alone
     - channel protocol, first finding
     - "completion queue holds a tag twice"
   * - channel reset clears queued tags
     - channel protocol, third finding
     - read of an undefined slot in "core takes a completion"
   * - beat after beat 1 taken
     - channel protocol, fourth finding
     - "completion queue holds a tag twice"
   * - dropped beats written to the store
     - channel protocol, fifth finding
     - "unexpected beat in the fragment"
   * - initial credits before the partition leaves reset
     - channel protocol
     - invariant "credits conserved"
   * - Done tags never freed
     - channel protocol
     - liveness property violated
   * - release one cycle after the read
     - slot pipeline, sixth finding
     - "line returned twice"
   * - fills of a channel in reset accepted, partition not cleared
     - slot pipeline
     - invariant "fragment in a partition is pending";
       without that invariant, "fill of a fragment that is not pending"
   * - drain bound of 8 cycles
     - slot pipeline
     - "pipeline still busy after traffic stopped"
