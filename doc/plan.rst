Design plan
===========

Wrangell-RDC is the read combiner of the CXL memory expander.
It sits between the x16 CXL controller and four LPDDR5X-8533 x16 channels.
Host reads of one to four 64-byte lines are split into 32-byte fragments,
read from the channels and returned as whole lines, out of order, on a
512-bit response port.
One line can enter and one line can leave in every cycle of ``clk_core``
(1.0 GHz).
The block is implemented in ASAP7 at two levels, the top ``rdc_top`` and the
channel partition ``rdc_chan``, which is hardened once and placed four times
as ``u_chan0`` to ``u_chan3``.
Setup is closed at SS (0.63 V, 100 C), and hold at SS and FF.
The timing modes are ``func`` and ``shift``.

What is seen at the ports and registers is specified in the Interface
chapter.

Data flow
---------

A request is taken into the splitter's skid buffer.
For each of its lines the splitter allocates a completion slot, writes the
host tag, opcode, line count and line index into the tag memory, and issues
the two fragments of the line.
Fragment half h of the line at address A goes to channel {A[6], h} at channel
address A[45:7].
The slot is taken from the pool of 128 slots with slot[1] = A[6].

Each partition crosses its fragments into its channel clock through an
8-entry request FIFO, gives each fragment a tag and sends a 48-bit command
on the credited command port.
The read port has no backpressure, so both beats of a tag are written
straight into that tag's entry of the fragment store.
With beat 1 the tag enters the completion queue, which crosses back into
``clk_core``.
The core side then reads the held store entry named by the queue and offers
the fragment on the fill port.

At the top, the crossbar writes each fill into bank {slot[1:0], h} at
address slot[7:2], and ``rdc_slots`` marks the fragment done.
Both halves of a line therefore lie in bank pair p = slot[1:0].
Once both fragments of a slot are done, the picker selects the slot, reads
the 512-bit line from its pair and the slot's fields from the tag memory
into the response queue, and releases the slot.
The line leaves through the response register and is poisoned if either
fragment completed with a read error, a timeout or a flush.

Because slot[1] = A[6], the fill stream of channel {A[6], h} writes only
banks {A[6], 0, h} and {A[6], 1, h}, and every bank is written by exactly one
stream.
The crossbar therefore merges the two halves of a line into their pair with
no conflict between streams.
The only bank conflict is a picker read against a fill write to the same
bank, and the read wins.

Read beats carry their tag and may interleave between tags in any order, but
beat 0 of a tag always comes before its beat 1.
A tag is freed when the core side has taken its fill and the queue's read
pointer has come back through the synchronizer.
A timed-out tag enters the completion queue with status timeout and stays
allocated until its late beat 1 arrives, which is then dropped, or until
``rst_chN_n``.
When the head of the request FIFO has waited longer than the timeout for a
tag or a credit, the channel is down and behaves for the core side as a
channel in reset until ``rst_chN_n``.

Units
-----

.. list-table:: Units of ``rdc_top``
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``rdc_split``
     - Request skid buffer with ``req_ready`` from a flop.
       Slot allocation in one cycle from a snapshot of one group of eight
       slots of the line's pool, whose first free slot is taken and cleared.
       The next group with a free slot is chosen a cycle ahead, so a slot
       released meanwhile is taken only when its group comes round again.
       The order in which slots are given out is free at the ports.
       Sequencing of one to four lines, two fragment issues per line and the
       tag memory write.
   * - ``rdc_slots``
     - Free vector and per-slot state (two done bits and poison).
       Up to four fill updates, one allocation and one release in a cycle.
       Flush of every fragment pending on a channel in reset or down.
   * - ``rdc_xbar``
     - Fragment-merge crossbar.
       Each fill stream is steered to its two banks.
       A picker read holds a bank for one cycle, and the write that lost goes
       first in the next cycle.
   * - ``rdc_bank`` (8)
     - Wrapper of ``fakeram7_64x256`` (single port, 64 words of 256 bits).
   * - ``rdc_tagmem``
     - Wrapper of ``fakeregfile_128x64`` (one read and one write port, write
       mask).
       Each word holds two slots of host tag (16 bits), opcode (4), lines (2)
       and line index (2).
   * - ``rdc_pick``
     - Round-robin find-first over the 256 finished slots in two stages,
       stage 1 masking the slot held in stage 2.
       Pair and tag memory read, four-entry response queue filled against a
       free-entry count, response register, and slot release after the reads.
       ``rsp_ready`` reaches only flops.
   * - ``rdc_regs``
     - AHB-Lite slave on ``hclk`` with the configuration and the error
       counters, and the held-data handshakes into ``clk_core``.
   * - ``rdc_clocks``
     - Scan clock muxes, the ten regional clock gates with their enable
       registers, and the reset synchronizers.
   * - ``rdc_icg``, ``rdc_sync``, ``rdc_clkmux``
     - Wrappers of the clock gate, synchronizer and clock mux cells.

.. list-table:: Units of ``rdc_chan``
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``rdc_chan_issue``
     - Issue port into the 8-entry asynchronous request FIFO
       (``clk_core`` to ``clk_ch``).
       ``issue_ready`` means two free entries, so a registered ready still
       takes one fragment a cycle.
   * - ``rdc_chan_cmd``
     - Tag allocation (first free of OUTSTANDING), the command
       {tag[6:0], kind[1:0], addr[38:0]}, credit counter, command output
       register and channel-down detection.
   * - ``rdc_chan_track``
     - Outstanding table by tag (slot, half, state) and an age timer per tag.
       Every fragment completes exactly once.
   * - ``rdc_chan_store``
     - Fragment store of OUTSTANDING x 256 flops written by tag, with one
       clock gate per 128-bit half.
   * - ``rdc_chan_done``
     - Completion queue of tags with status, OUTSTANDING deep
       (``clk_ch`` to ``clk_core``).
       The core side reads the held store entry by tag into a two-entry fill
       skid buffer.

The kit ships no usable model of either SRAM.
The 64x256 has an empty stub, and the 128x64 file describes a different
single-port macro that ORs its writes.
Both therefore get behavioural models written from their Liberty pins, with
a stated outcome for a read and a write of the same word in one cycle.

Rates and latency
-----------------

Channel rate and outstanding fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel moves 1066.5 MHz x 128 bits = 17.06 GB/s.
A fragment is two beats, so a channel completes at most 0.533 fragments per
ns.
At the full host rate of one line per ns, each line places one fragment on
each of the two channels of its pool.
With addresses spread evenly, a channel then receives 0.5 fragments per ns,
which is 94% of its rate.
The four channels together can deliver 68.3 GB/s against the host side's
64 GB/s, so the core rate binds whenever the channels keep up.

A tag is held for the loaded latency (command to beat 1 at the pins) plus
its return path: beat 1 queued behind the beats of other commands, and the
return loop through the read port register, the completion queue, the fill
and the pointer return to the next command with the tag.
The return loop takes 11 ``clk_chN`` cycles (10.31 ns) at the least and
11.16 ns on average, and with the queueing the return path adds 12.4 ns at
110 ns (Verification plan, section Throughput at 110 ns).
The tags needed are the fragment rate times this lifetime, and a channel
with OUTSTANDING tags delivers at most OUTSTANDING x 32 bytes per lifetime.

.. list-table:: Tags needed and rate per channel, with a return path of 12.4 ns
   :header-rows: 1

   * - loaded latency
     - tag lifetime
     - tags at 0.5 per ns
     - tags at 0.533 per ns
     - rate with 48 tags
   * - 80 ns
     - 92.4 ns
     - 47
     - 50
     - 16.6 GB/s
   * - 110 ns
     - 122.4 ns
     - 62
     - 66
     - 12.53 GB/s, measured

At 80 ns the 48 tags carry 16.6 GB/s a channel, above the 16 GB/s that
the host's full rate of one line per ns places on it, so the workload run
measures the core's own rate.
At 110 ns they carry 12.53 GB/s a channel and 50.14 GB/s in total,
measured by test=workload_110 (Verification plan, section Throughput at
110 ns).
OUTSTANDING is 48, fixed at the first synthesis as the default of
``rdc_chan``.

Slots
~~~~~

A slot is held for the loaded latency plus about 20 ns of issue, request
FIFO crossing, completion return, fill, bank write and picking.
A pool's lines use only its two channels, so a pool fills at most 0.533
lines per ns and, with addresses spread evenly, 0.5.
At 110 ns this gives about 65 slots in use in each pool, and at most 69.
The 128 slots of a pool cover a slot lifetime of 240 ns, so a pool runs
short only above about 220 ns of loaded latency.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - buffer
     - size
     - reason
   * - request FIFO
     - 8 entries
     - Two entries cover the registered ``issue_ready``.
       The other six cover the Gray pointer round trip of about 9 ns at the
       average 0.5 fragments per ns.
   * - fragment store
     - OUTSTANDING x 256 bits
     - Beats of different tags interleave and cannot be held back, so each
       tag owns an entry.
   * - completion queue
     - OUTSTANDING entries
     - Holds every allocated tag, so it cannot overflow.
       Interleaved beats can complete 1.07 fragments per ns against a drain
       of 0.6 to 1 per ns.
   * - fill skid buffer
     - 2 entries
     - ``fill_ready`` is registered, and one entry would move a fragment
       every other cycle.
   * - response queue
     - 4 entries
     - A read is committed against the free-entry count two cycles before
       its line enters the queue, and ``rsp_ready`` reaches the count one
       cycle late.
       One entry more keeps a line leaving in every cycle.

Bank traffic
~~~~~~~~~~~~

Each line costs one pair read (two banks) and two fragment writes, so one
line per cycle takes 4 of the 8 bank cycles available, or 50%.
At the channels' peak of 2.13 fragments per ns the writes rise to 2.13 a
cycle and the load to 52%.
A single bank can see up to 1.07 accesses a cycle only when every line of a
pool lands in one pair.
The excess then waits in the fill path, which backs up through
``fill_ready`` into the fragment store without loss.

Latency
~~~~~~~

A line leaves the response port at most 8 ``clk_core`` cycles after
``fill_valid`` of its last fragment is first high at the top, when no other
line and no ``rsp_ready`` stall is in the way.
The budget counts one cycle each for the fill register, the bank write with
the slot update, the two picker stages, the pair and tag memory read, the
response queue and the response register, which leaves one cycle of margin.
The picker and pair gates stay open while a slot is allocated, so gate
wake-up is not in this path.
A write delayed by a picker read to the same bank counts as contention.

Clocking
--------

``clk_core`` enters at the middle of the north edge.
After the scan mux and the root buffer, a short trunk reaches a cluster of
ten regional gates at the north end of the spine.
The gates serve the splitter, the picker, bank pairs 0 to 3 and the core
sides of partitions 0 to 3.
Each gated clock is a planned trunk branch.
The splitter and picker branches stay in the north band, the pair branches
run to the bank row, and the partition branches run down the spine to each
partition's ``clk_core`` pin on its north edge, where the partition's own
tree starts.
An eleventh, ungated branch (``clk_free``) carries the enable registers,
the synchronizers, the reset synchronizers and the core copy of the
configuration.
It is balanced to the same latency as every other sink.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 25 75

   * - gate
     - open while
   * - splitter
     - ``req_valid`` is high, the skid buffer or the line sequencer holds a
       request, or a reset is active
   * - picker, also clocking ``rdc_slots``
     - any slot is allocated, the splitter holds a request, ``req_valid`` is
       high, the picker holds a selected slot, a bank read is in flight, a
       line waits in the response queue or the response register, or a reset
       is active
   * - bank pair p
     - any slot of pair p is allocated, or a reset is active
   * - partition core side k
     - an issue to k is pending, its ``stat_busy`` or its ``wake`` is high
       (synchronized on ``clk_free``), either of its resets is active, or
       the channel is down

The picker's own terms matter when every slot has been released but a line
still waits with ``rsp_ready`` low.
A closed picker gate would freeze the response register with ``rsp_valid``
high, and the host would take the same line in every cycle.

Every enable is registered on ``clk_free`` and drives the gate's enable pin.
``scan_en`` drives the gate's test enable.
A gated region's ports accept nothing until its gate has been open for a
full cycle, and their ready outputs are qualified by the enable register, so
a region never shows ready while it is shut.
Register arrays with a write enable get one clock gate per word at
synthesis.
At least 85% of the ``clk_core`` flops, partitions included, must sit behind
a regional gate.
The ungated branch holds only about 200 flops by the plan's estimate, so
this bar is met with a wide margin.

The gates sit about 195 ps down the trunk, and about 400 ps of branch follows
each of them.
An enable register on the ungated branch is clocked at about 595 ps and must
reach its gate before the next edge arrives there at about 1,195 ps.
The enable path thus has about 600 ps, less the gate's setup time and 30 ps
of uncertainty.
The enable registers are placed beside the gate cluster, and their logic
sits ahead of the register.

.. list-table:: Clock targets
   :header-rows: 1

   * - clock
     - insertion at every sink (SS)
     - skew
     - uncertainty setup / hold
   * - ``clk_core``
     - at most 595 ps, partitions, SRAM clock pins and the ungated branch
       included
     - 100 ps
     - 30 / 8 ps
   * - ``clk_ch0`` to ``clk_ch3``
     - at most 350 ps from the top pin
     - 80 ps
     - 28 / 8 ps
   * - ``hclk``
     - not specified
     - not specified
     - 120 / 8 ps
   * - ``scan_clk`` (shift)
     - not specified
     - not specified
     - 100 / 8 ps

Each limit is split between the top and the partition's own tree, which
starts at the partition's clock pin.

.. list-table:: Budget split at SS
   :header-rows: 1

   * - clock
     - top, port to the partition's pin
     - partition, pin to its registers
     - top's own sinks
   * - ``clk_core``
     - at most 305 ps
     - at most 290 ps, skew at most 70 ps
     - 495 to 595 ps, like the partitions' registers
   * - ``clk_chN``
     - at most 60 ps (port buffer, scan mux, pin buffer)
     - at most 290 ps, skew at most 80 ps
     - none

The partition's measured trees are in run K01 and the top's in run T05
(``runs/runs.rst``).
Neither side keeps its share of the clk_core budget: on N04B partition 3's clock pin is reached
at a midway arrival of 333.9 ps at SS and partition 0's at 333.6 ps (the fourth ECO stage's
report, with the flow's extraction), and their registers, timed flat, about 205 to 255 ps after
their pins.
The sum still meets the target, since the fourth ECO stage runs the root, the late sub-branches
and the outer partitions' repeater chains in SLVT: on N04B every clk_core sink, timed flat, is
reached at 529.5 to 589.3 ps with 59.8 ps of skew (run record *N04*).
clk_chN meets its target since the partition's clk_ch tree is SLVT (the partition of K07E3):
its registers are reached at 260.4 to 324.2 ps on N04B with 63.6 ps of skew, the partition's
tree giving 227.7 to 291.1 ps in its own check, within its 290 ps share but for 1.1 ps.

``clk_chN`` enters on the south edge under partition N and passes its scan
mux in the top's south strip.
``hclk`` enters on the west edge beside the register block.
In ``shift`` mode ``scan_mode`` selects ``scan_clk`` at the root of
``clk_core``, of every ``clk_chN`` and of ``hclk``.
Insertion delay and skew are measured from the routed layout by the
project's own script, per region and over all sinks.
The top balances each partition branch to the latency that the partition's
timing view gives.

Host ports against the controller clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of ``clk_core`` at our own
registers.
The controller's ``clk_core`` flops land near 595 ps, however, and ours may
land earlier.
If ours land at 520 ps, a request launched by the controller reaches our
capture register 75 ps later than the budget assumes, and our response may
change 75 ps before the controller's hold window closes.
The ``func`` constraints therefore also time the host request and response
ports against a virtual controller clock of 1.000 ns.
Its latency is 595 ps at the slow corner.
The controller's tree is built in the same process, so at the typical and
fast corners this latency is scaled by the kit's delay ratio for LVT clock
buffers (0.72 and 0.56), to 427 ps and 333 ps.
The same input and output delays are applied against it, for setup and for
hold, and the budgets of the next section are still counted from our mean
arrival.

Channel ports against the partitions' registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_chN`` reaches no register of the top's own: its registers are all in
partition N, behind the partition's own tree.
Counted from the clock's edge, as the top's constraints first did, a command
output then has the partition's whole insertion (about 410 ps at SS) taken
from its 420 ps budget, and a read input's hold is checked about 330 ps too
early (run T00).
The top's constraints therefore time each channel's ports, and the
partition's channel-clock scan chains, against a virtual clock of the
channel's period whose latency is the mean arrival of ``clk_chN`` at
partition N's registers: the arrival at the partition's ``clk_ch`` pin in
the same session plus the partition's own mean insertion from that pin at
the session's corner.
The run that writes the partition's timing views measures that mean in the
same session as each corner's view.
The budgets themselves are unchanged.
A session with several corners, as in the flow, checks only setup against
this clock, and the flow adds the hold side from the partition's pin and
its fast-corner mean.

Port budgets
------------

.. list-table:: Port budgets (``func`` unless noted)
   :header-rows: 1

   * - interface
     - clock
     - edge
     - input delay
     - output delay
   * - host request (``req_*``)
     - ``clk_core``
     - north
     - 400 ps
     - 400 ps
   * - host response (``rsp_*``)
     - ``clk_core``
     - north
     - 450 ps
     - 450 ps
   * - channel N read (``chN_rd_*``)
     - ``clk_chN``
     - south, under partition N
     - 470 ps
     -
   * - channel N command (``chN_cmd_*``)
     - ``clk_chN``
     - south, under partition N
     - 420 ps
     - 420 ps
   * - configuration (``ahb_*``)
     - ``hclk``
     - west
     - 1.6 ns
     - 1.6 ns
   * - test (``scan_*``, ``shift``)
     - ``scan_clk``
     - east
     - 2.0 ns
     - 2.0 ns

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
Every top port has its buffer in the top's own rows, next to its pin.
Every crossing and asynchronous input is bounded by ``set_max_delay`` of at
most 0.9 ns with ``set_false_path -hold``.

Every partition port is registered inside the partition next to its pin,
and the fill port leaves through the two-entry skid buffer.
The top thus owns most of each boundary cycle while both ports still move
one fragment a cycle.
The partition's port budgets are derived from the top's and kept in its own
configuration.

Resets and crossings
--------------------

Every flop is a plain scan flop and every reset is synchronous, because
ASAP7 has no scan flop with an asynchronous reset.
Each reset is synchronized in every domain that it clears, and every clock
must run while it is held.
The effect of each reset at the ports and its minimum length are given in
the Interface chapter, section Clocks and resets and section Resets.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 16 28 56

   * - pin
     - synchronized in
     - clears
   * - ``rst_core_n``
     - ``clk_free``
     - The top's core logic, and each partition's core side through
       ``part_rst_n``.
       The channel sides flush their FIFO halves and mark tags still waiting
       for beat 1 as orphans.
   * - ``rst_chN_n``
     - ``clk_chN`` inside partition N, and ``clk_free`` at the top
       (``ch_off``)
     - Partition N's channel side, and its core side through ``part_rst_n``.
       One cycle later ``rdc_slots`` flushes the fragments still pending on
       channel N.
   * - ``hresetn``
     - ``hclk``
     - The register block, followed by a full resend of the configuration.

A partition's core side is held in reset (``part_rst_n`` low) during
``rst_core_n``, during the top's synchronized ``rst_chN_n`` and while the
channel is down.
The top ignores its fill port while it is held.
Issues to a channel that is in reset, down or disabled complete at once as
flushed, so the host port keeps running.

Either reset of a partition holds both halves of its request FIFO and
completion queue until each side has seen the other's reset, so no pointer
from before the reset survives.
At a core reset, the channel side frees the tags whose beat 1 has already
arrived and orphans only those still waiting for beat 1, whose beats are
then dropped and whose beat 1 frees them.
After every reset the configuration is sent again in full, and a receiver
ignores the handshake while it sees the sender in reset, so every copy
equals the register block after any reset.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 50 50

   * - crossing
     - scheme
   * - request FIFO (``clk_core`` to ``clk_chN``), completion queue
       (``clk_chN`` to ``clk_core``)
     - Gray pointers through ``rdc_sync``, words held in the writing domain
   * - fragment store read by the core side
     - held entry selected by a queued tag
   * - wake, down and reset state between domains
     - ``rdc_sync``
   * - configuration and counters between ``hclk`` and ``clk_core``,
       configuration into ``clk_chN``
     - toggle handshake with held data
   * - counts of channel events (timeouts, errors, late and unexpected
       beats) into ``hclk``
     - Gray-coded counts through ``rdc_sync``
   * - reset pins
     - ``rdc_sync`` reset synchronizers

Floorplan
---------

Areas
~~~~~

The cell counts and areas below are the plan's estimates.
They will be replaced by the figures of the first synthesis, and the real
outline is set from the areas of the first full pass at RTL freeze.

.. list-table:: Area estimates (the plan's, before synthesis)
   :header-rows: 1
   :widths: 22 78

   * - item
     - estimate
   * - ``rdc_chan``
     - About 23,600 cells at OUTSTANDING 48 and 30,000 at 64.
       About 14,300 flops at 48, 12,288 of them in the fragment store.
       About 6,700 um2 of cells after the clock tree and repair, 58% of a
       core of about 11,600 um2, giving an outline of about 118 x 98 um.
   * - ``rdc_top`` own logic
     - About 20,000 cells and 4,000 um2.
   * - SRAMs
     - Eight banks of 33.25 x 46.8 um and the tag memory of 8.36 x 33.6 um,
       12,730 um2 in all.
   * - ``rdc_top``
     - Cells, SRAMs and partitions at 54% of the core, about 117,000 um2,
       in a 2.3:1 outline of about 520 x 226 um.

At OUTSTANDING 64 the partition grows by about a quarter, to about
8,500 um2 of cells in a core of about 14,700 um2.
The top then needs about 140,000 um2, an outline of about 570 x 247 um.

The first synthesis (run S01 of the run records) corrects these estimates.
The partition is about 40% larger than estimated, mainly because the 256-bit
read of the fragment store by tag takes about 10,000 cells.
``OUTSTANDING`` stays 48, the allowed value nearest the 23,000 cells planned.

.. list-table:: Synthesized sizes (run S01) and routed outlines (runs F02 and A01)
   :header-rows: 1
   :widths: 22 78

   * - item
     - figure
   * - ``rdc_chan``
     - 33,133 cells at OUTSTANDING 48 (16,490 flops, 269 clock gates),
       6,698 um2; 42,043 cells at 64 and 61,885 at 96.
       After routing 46,311 cells and 9,837 um2 (with taps 9,896 um2).
       Core 143.5 x 119.9 um and die 145.7 x 122.0 um, sized from the first
       routed run's 9,845 um2 at 58%; 57.5% after routing.
   * - ``rdc_top`` own logic
     - 23,069 cells (7,103 flops, 36 inferred clock gates), 4,067 um2 of
       cells at the floorplan, before scan, tree and repair.
   * - ``rdc_top``
     - Die 618.35 x 271.08 um (167,622 um2, 2.28:1), core 614.0 x 266.8 um,
       54% of the core at the floorplan counting cells, SRAMs and
       partitions (83,851 um2 of SRAMs and partitions); 10 um between
       partitions, a crossbar band of 24 um and pair channels of 24 um.
       After routing (run A01) 54.96%: 6,177 um2 of standard cells and taps
       with the 83,851 um2 of macros, over 163,800 um2 of core.

The top's utilization counts standard cells, SRAMs and partitions over the
core area (4,000 + 12,730 + 4 x 11,600 = 63,130 um2 over 117,520 um2).
Counted over the free area alone, a 2.3:1 outline at 54% would be about
390 x 170 um, which cannot hold four partitions in a row.

Outline and bands
~~~~~~~~~~~~~~~~~

.. list-table:: Bands of ``rdc_top``, south to north (estimate at OUTSTANDING 48)
   :header-rows: 1
   :widths: 20 12 68

   * - band
     - height
     - contents
   * - south strip
     - 4 um
     - Top rows under the partition row with the channel port buffers and
       the ``clk_chN`` scan muxes.
   * - partition row
     - 98 um
     - ``u_chan0`` to ``u_chan3`` from west to east, channel pins facing
       south and core pins facing north, with at most 12 um between them.
       Four partitions and three channels take 508 of the 520 um.
   * - crossbar band
     - 15 um
     - Bank write steering of the four fill streams.
   * - bank row
     - 47 um
     - Pairs 0 and 1 above partitions 0 and 1, pairs 2 and 3 above
       partitions 2 and 3.
       Each fill stream crosses at most one partition width.
   * - north band
     - 62 um
     - Splitter, tag memory, picker and response queue, with the response
       register along the north edge and the register block in the
       north-west corner.

Each pair is two banks back to back around a shared pin channel.
The kit's SRAM pins lie on the left edge, so the left bank is mirrored (MY)
and both pin edges face the channel.
The spine runs down the die's centre line from the north band, between
pairs 1 and 2, to the crossbar band.
It carries the ``clk_core`` trunk and the four issue buses.

Inside a partition the fragment store fills the middle of the core.
The channel side (command, tracking and store writes) lies along the south
edge, and the core side (request FIFO write, completion queue read and fill
skid buffer) along the north edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - ports
     - pins
   * - ``rdc_top`` north
     - host request and response, ``clk_core``, ``rst_core_n``
     - 605, about 0.86 um apart
   * - ``rdc_top`` south
     - channel N command and read ports, ``clk_chN``, ``rst_chN_n``, under
       partition N
     - 190 per channel
   * - ``rdc_top`` west
     - AHB, ``hclk``, ``hresetn``
     - 88
   * - ``rdc_top`` east
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_clk``
     - 59
   * - ``rdc_chan`` north
     - issue, fill, configuration and status, ``clk_core``, ``rst_core_n``
     - about 400
   * - ``rdc_chan`` south
     - channel ports, ``clk_ch``, ``rst_ch_n``
     - 190
   * - ``rdc_chan`` east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 13

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals and supply on M1 to M5 and present their supply
pins on M5.
The top routes signals on M1 to M7 and runs its M6 and M7 straps over the
partitions, joined to their M5 supply pins.
M8 and M9 carry the feed mesh, and the IR analysis feeds it at bump sites on
a 40 um pitch, never over all straps.

Static IR drop is limited to 3% per rail from the bumps to any cell.
The drops of the two levels add, so the limit is shared as 2.5% at the top,
which carries the whole block's current through M6 to M9, and 0.5% in the
partition, whose current only runs from its M5 pins down to the rails.
The analysis takes 5 mW for each 64x256 bank and 2 mW for the tag memory,
42 mW for the SRAMs in all.

SLVT cells are at most 32% of the cells of each level.

Scan
----

There are 28 chains, six in each partition and four at the top.
Each chain stays inside one clock tree, so no lockup latch is needed, and
holds at most about 4,000 flops.
Flops are swapped to SDFH and stitched in placement order by the project's
own odb script, because ``scan_replace`` fails on ASAP7 and SDFHx1 has only
QN.
No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain (estimate)
   * - 6k
     - partition k
     - ``clk_core``
     - about 1,100
   * - 6k+1 to 6k+5
     - partition k
     - ``clk_ch``
     - about 3,700 at OUTSTANDING 64
   * - 24 to 26
     - top
     - ``clk_core``
     - about 1,700
   * - 27
     - top
     - ``hclk``
     - about 900

At OUTSTANDING 96 the fragment store alone holds 24,576 flops, so the five
``clk_ch`` chains would exceed 4,000 flops each.
