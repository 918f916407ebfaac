Verification plan
=================

Wrangell-RDC is verified at the ports of ``rdc_top`` against the Interface
chapter.
A self-checking top-level testbench drives the host, channel and AHB ports,
and a reference model predicts every response and register value from what
the testbench sent and what its channel models returned.
The testbench is written from the specification, not from the RTL.
The partition is tested where it stands, in all four copies, by the same
runs.

Reference model
---------------

The reference model works at the level of transfers.
For every accepted request it expects lines 0 to ``req_lines``, each with the
request's tag, opcode and line count and its own index.
Each line's two fragments are mapped to their channels and channel addresses
by the rule of the Interface chapter, section Fragments and channels.
The model follows every command that a channel model receives and how it was
answered (good, read error, timeout window, late, discarded by a reset, or
never sent), and from that gives each line its expected data and poison.
It also keeps the expected value of every register, including the event
counters of each channel, which it clears at the resets that clear them.

Testbench
---------

The host driver presents requests of one to four lines with random
addresses, tags and opcodes, and drives ``rsp_ready`` with a pattern set by
the run.
Each of the four channel models grants 64 credits and returns each one after
a short delay set by the run, so credits bind only where a run withholds
them.
A channel model answers each command with two beats after a loaded latency
set by the run, at most one beat a channel cycle.
Its data is a function of the channel and the channel address, so data
from another line or channel is recognized.
It can reorder and interleave beats, set ``chN_rd_error``, hold back beats
past the timeout, send late and unexpected beats, and stop answering.
Around ``rst_chN_n`` it keeps the channel obligations of the Interface
chapter, section Channel read port.
The AHB master uses back-to-back transfers with random idle cycles.
Clocks run at their specified periods with random phases, and a watchdog
ends every run.

The testbench makes its stimulus from the run's seed and its expected values
from the reference model, and the scan check writes its pattern into the
build folder when it runs.
Test inputs that the project writes itself are kept in ``tests/cases/``.
These are the recipes that write a damaged copy of a database for the
floorplan, layout and supply grid checks to fail on.
Files taken from elsewhere would be kept in ``tests/fixtures/``, and there
are none.

Scoreboard rules
----------------

* Every line of every accepted request is returned exactly once, in any
  order, unless ``rst_core_n`` takes effect first.
* ``rsp_tag``, ``rsp_opcode`` and ``rsp_lines`` equal those of the line's
  request, and ``rsp_index`` is its index.
* When ``rsp_poison`` is low, each half of ``rsp_data`` equals the channel
  model's data at that half's channel and channel address, answered for a
  command sent after the request was accepted and since the last reset of
  that channel.
* ``rsp_poison`` must be high when a fragment's command had a read error,
  timed out past the window of the Interface chapter, was discarded by a
  channel reset, or was never sent.
  It may be high inside the timeout window and for fragments issued while a
  channel reset, a channel down or a change of CH_ENABLE takes effect.
  The channel model counts a beat from the cycle in which it takes the
  command to the cycle after it drives the beat, one more than the count at
  the ports, and judges the window in that count without margin: a beat 1 at
  16(T-1)+1 cycles or fewer completes good, and one at 16T+1 or more times
  out.
  ``make sim-timeout-damaged`` builds the bench on a copy of the partition
  whose timeouts strike one tick late, and test=timeout must fail on it.
  Runs without injected faults allow no poison at all.
* While ``rsp_valid`` is high and ``rsp_ready`` low, every response field
  holds.
* A channel never receives more commands than it granted credits since its
  reset, and never a command with a tag that is still outstanding.
* ``req_ready`` and ``rsp_valid`` are low from 8 cycles after ``rst_core_n``
  falls until it rises.
* In test=wake a single line after idle leaves within 22 cycles of its last
  beat.
  This is the latency bound of the Interface chapter, section Host response
  port, seen from the ports, with 14 cycles for the partition's return path.
  The bound itself is checked by the latency monitor below.
* A line returned good comes back within 1,142 cycles of its last beat,
  or of the last cycle with ``rsp_ready`` low if that is later.
  The picker serves finished slots round-robin, so a finished line waits at
  most two rounds over the 256 slots.
  The bound takes them at one line in two cycles, since a picker read can
  lose every other cycle to a bank write, and adds the 22 cycles of the
  partition's return path and a full completion queue of 96 fragments.
* Register reads return the model's values, apart from the counters of a
  channel during its reset and the 200 ns after it.
* At the start of every run, after the first reset, the testbench holds
  ``rsp_ready`` low and counts the lines that each pool accepts while the
  channels answer.
  The same count is taken at the end of the run, and a smaller count is a
  leaked slot.

Runs
----

There are twelve runs, under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - stimulus
     - checks beyond the scoreboard
   * - test=workload
     - Back-to-back requests of random length and address, ``rsp_ready``
       high, every channel at 80 ns loaded latency and one beat a channel
       cycle.
     - Prints ``FIGURE read_gbps``, which must be at least 60.
       The run gives the activity for power.
   * - test=workload_110
     - As test=workload at 110 ns loaded latency.
     - Prints ``FIGURE read_gbps_110`` for the record.
   * - test=random
     - Random lengths and addresses with repeated addresses and tags,
       random ``rsp_ready`` stalls, random latencies and beat order.
     - Response stability under stalls, and the latency bound wherever it
       applies.
   * - test=interleave
     - Every channel returns every beat 0 of its outstanding tags before any
       beat 1, at one beat a cycle, with ``rsp_ready`` stalls.
     - No fragment is lost while completions outrun the drain.
   * - test=timeout
     - Small TIMEOUT values, beats held past the window, late beats, and
       beat 0 or beat 1 in the cycle in which its tag times out.
     - Timeout window, TIMEOUTS and LATE_BEATS, and tags freed by their late
       beat 1.
   * - test=errors
     - ``chN_rd_error`` on beat 0, beat 1 and both, and unexpected beats of
       each kind.
     - Poison, RD_ERRORS and UNEXP_BEATS, and no tag changed by an
       unexpected beat.
   * - test=dead
     - One channel stops returning credits and beats, and is later reset.
     - Other channels keep answering, every line to the dead channel is
       poisoned, STATUS and DOWN_EVENTS, and full service after
       ``rst_chN_n``.
   * - test=exhaust
     - Both pools filled with ``rsp_ready`` low and then drained while new
       requests arrive at full rate for 1.5 us, credits withheld, all tags
       in use, and every slot used at least twice with different tags.
     - ``req_ready`` held low without loss, correct fields after slot
       reuse, and no finished slot passed over while the pools drain.
   * - test=wake
     - Idle gaps that close every gate, then single lines, one or two
       finished slots, and a line held with ``rsp_ready`` low after every
       slot is free.
       Then 20 bursts of eight fragments on channel 3 that end into an idle
       partition while the picker drains a backlog of pool 1 from the same
       bank pair, each burst one channel cycle later than the one before.
     - Latency bound after idle, each line exactly once, no line taken
       twice, and every line of a burst returned within 500 ns.
   * - test=ahb
     - Every register read and written, unmapped addresses, read-only
       writes, and CH_ENABLE and TIMEOUT changes under traffic.
     - Register map, reset values, zero wait states, and the effect of a
       write within 200 ns.
   * - test=resets
     - Each reset alone in mid-traffic at exactly 64 ns, with fills in
       flight, stepped through each cycle of a configuration transfer, and a
       request in the first cycle after each reset ends.
     - Channel reset effects, configuration read-back after each reset,
       discarded old beats, initial credits, and full rate with no channel
       down after a core reset.
   * - test=all_resets
     - All resets together at exactly 64 ns from random start states,
       repeated, then traffic.
     - Every port quiet in reset, the configuration equal to the register
       block within 200 ns, and normal service afterwards.

Protocol models
---------------

The channel protocol and the slot table's pipeline are model-checked before
their RTL is written, as described in the Protocol models chapter.
Every counterexample found there is a case in one of the runs above, reached
and checked at the ports alone, as the table below gives.
Each run prints what the case reached, so that a change of timing that
loses a case is seen in its log.

.. list-table:: Model findings in the runs
   :header-rows: 1
   :widths: 22 12 36 30

   * - finding
     - run
     - stimulus
     - checks
   * - a late beat 1 frees a timed-out tag while its timeout completion
       is still queued
     - test=timeout
     - TIMEOUT 3.
       All tags but one of every channel are held by fragments that time
       out and answer about 1.3 us later.
       A chain of probe lines per pool puts beat 1 0 to 6 cycles after the
       cycle in which its tag times out, and a plain line presented to
       arrive just before that takes the probe's tag as soon as it is free.
       The run learns that cycle for each channel from earlier outcomes,
       since with a free-running tick it depends only on the command's
       cycle modulo 16.
     - Each line once, poison for exactly the timed-out probes, good data
       on every line that takes such a tag, TIMEOUTS and LATE_BEATS raised
       by exactly the held and timed-out fragments, and no channel down.
   * - an orphan times out after the core reset and completes a slot that
       no longer waits for it
     - test=resets
     - Two core resets, with TIMEOUT 2 and then 1, as 16 lines reach the
       channels.
       Their beats, some with ``chN_rd_error`` and all with data of their
       own, return at least three timeout periods of 16(T+1) cycles after
       the reset ends, while new lines are answered at once.
     - The four counters of every channel, read during the reset once the
       channel sides have seen it, do not move again, no response for a
       lost line, and every tag free again afterwards.
   * - a channel reset clears completions that the core side has not yet
       read
     - test=resets
     - Nine trials in which both channels of each pool answer a burst of
       ten beats 1, one a cycle.
       One channel per pool is reset 0 to 8.75 channel cycles after its
       last beat 1, in steps of 1.06 cycles, the pools a quarter cycle
       apart.
     - Each line once, good lines with the channel's own data, and the
       rest poisoned.
       The log gives the good and poisoned lines of each burst.
   * - a further beat 1 after beat 1 queues the tag a second time
     - test=errors
     - A further beat 0 and beat 1, 1 to 4 cycles after the beat 1 of 32
       commands, half of them with ``chN_rd_error``, then the same after
       late beats 1 with TIMEOUT 3.
     - Every line without a timeout clean, UNEXP_BEATS raised by exactly
       the beats sent, RD_ERRORS unchanged, TIMEOUTS and LATE_BEATS exact.
   * - a dropped beat is written into the fragment store
     - test=errors, test=resets, test=timeout
     - A second beat 0 with data of its own before beat 1 (test=errors) and
       after it, late beats with data of their own (test=errors and
       test=timeout), and orphan beats with data of their own
       (test=resets).
     - Returned data is always the channel's data for the line's own
       command.
   * - stage 1 of the picker finds a slot again while stage 2 reads it
     - test=wake
     - Eight trials of eight lines of one pool, which mostly take
       neighbouring slots of one group of sixteen.
       Only two lines of one bank pair, or one, finish first, two other
       lines of that pair send one half 3 or 4 cycles later so that the
       fills meet the picker's reads, and ``rsp_ready`` stalls at random.
     - Exactly one response per line.
   * - a picker read of slot 2k in the cycle in which slot 2k+1 is
       allocated
     - test=wake
     - Ten trials in which five lines fill the response path with
       ``rsp_ready`` low and a line waits in the picker behind them.
       ``rsp_ready`` rises on a known edge, and the next line of the same
       pool is allocated one cycle before, in or after the read, with one
       or no line ahead of the waiting one to vary its slot's parity.
     - Tag, opcode, line count and index of the waiting line, which differ
       from those of the new line.

The slot numbers are not visible at the ports.
The last two cases therefore rest on lines of one pool taking neighbouring
free slots, which the Design plan's first-free allocation gives when the
slots above are free, and on several trials with different histories.

Monitors inside the design
--------------------------

``tb/rdc_monitors.sv`` binds two monitors into ``rdc_top``.
They read internal nets, which the sign-off bench must not, so they are
compiled with the bench's sources for a simulation of their own, which takes
the same twelve plusargs (``make sim-monitors``, in the landing checks).
Their checks go through the bench's error count, so a run with a monitor
error ends in ``BENCH FAIL``.

The latency monitor checks the bound of the Interface chapter, section Host
response port, on the signals that it names.
Cycle 0 is the first cycle in which ``fill_valid`` of a line's last fragment
is high at the top.
The monitor follows the line by its slot through the picker's read to the
response port.
It judges a line that had no other finished line ahead of it, was overtaken
by none, and saw ``rsp_ready`` high throughout, and fails the run when such
a line is transferred after cycle 8.
``+latency_bound=N`` sets another limit.

The tag monitor follows each tag of a partition from beat 1 through the
completion queue, the core side's read, the return pointer and the release
to its next command.
Over the workload's measurement window it gives the time of each step and
the mean number of tags on the channel, returning and free.
``make sim-turnaround`` runs test=workload_110 alone with the monitors and
prints these figures beside the bench's own figures at the pins.

Latency bound
-------------

The Interface chapter, section Host response port, bounds a line's latency
at 8 core cycles, counted from the first cycle in which ``fill_valid`` of its
last fragment is high at the top, when no other line is in the response path
and ``rsp_ready`` is high.
On that path a line takes exactly 7 cycles:

.. list-table:: Path of a line with no other line in the way
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - ``fill_valid`` of the last fragment is taken, and the slot's done bit
       and the bank write register load at the end of the cycle
   * - 1
     - stage 1 of the picker selects the slot's group of sixteen
   * - 2
     - stage 2 takes the finished slots of the group
   * - 3
     - stage 2 moves the slot into the read register
   * - 4
     - bank pair and tag memory read, and the slot is released
   * - 5
     - the line is written into the response queue
   * - 6
     - the line moves into the response register
   * - 7
     - ``rsp_valid`` is high and the line is transferred

A step can take longer only because of another line.
A fill waits when its bank write register still holds a fragment that lost
to a picker read, a picker read yields to a bank write that lost to the read
before it, and the picker stages or the response queue may be busy with
other lines.
Each case needs a line read by the picker ahead of this one, so none occurs
under the bound's conditions, and the bound holds with one cycle to spare.
A line delayed by others falls outside the bound and is not judged.

The latency monitor measures the bound in every run of ``make
sim-monitors``.
The sign-off bench measures a longer path in test=wake, from the last beat
at the channel pins.

.. list-table:: Latency from the last fragment to the transfer (commit a8ca997, ``make sim-monitors``)
   :header-rows: 1

   * - measured by
     - lines
     - maximum
     - limit
   * - latency monitor, from ``fill_valid`` at the top
     - 249 over the twelve runs (none in test=interleave, where every line
       has others ahead of it)
     - 7 cycles, every judged line
     - 8 cycles
   * - bench, test=wake, from the last beat at the channel pins
     - 6 single lines after 150 ns of idle
     - 18.8 cycles
     - 22 cycles

Since every judged line takes the fixed path, no run gives more than 7.
The first line at 7 that the monitor reports is a single line after idle in
test=wake (slot 20, last fragment at 1,426 ns, 210 cycles after the previous
transfer).
``make sim-monitors-damaged`` sets the bound to 6, and test=wake then fails
on that line:

.. code-block:: text

   ERROR 1433.000 ns: slot 20 transferred 7 cycles after fill_valid of its last fragment rose at 1426.000 ns, bound 6

Throughput at 110 ns
--------------------

test=workload_110 sets every channel's loaded latency to 117 channel cycles
(109.7 ns) from a command to its beat 1 at the pins.
With ``OUTSTANDING`` 48 it gives ``read_gbps_110`` 50.14 GB/s, 12.53 GB/s a
channel (commit a8ca997, ``make sim-turnaround``).
The sizing figure of about 14 GB/s a channel holds a tag for the loaded
latency alone (48 x 32 bytes in 109.7 ns is 14.00 GB/s).
At the measured rate each tag is used once in 122.5 ns, so 10.5% of a tag's
time lies outside the loaded latency.

.. code-block:: text

   OUTSTANDING 48, commit a8ca997
   FIGURE read_gbps_110 50.14
   channel 0: 12.51 GB/s, 43.74 commands open on average, beat 1 118.42 cycles after its command on average
   channel 0: tag reuse 11/11.58/23 cycles (min/mean/max) from beat 1 to the next command with the tag, over 782 reuses
   tags of channel 0 over 2132 cycles: 44.47 on the channel, 2.63 returning, 0.89 free; no request with a free tag in 6.7% of cycles
   tags of channel 0: beat 1 to reuse               10.86 ns mean,  10.32 min,  21.57 max over 783 reuses

The tag monitor times each step of a tag's use:

.. list-table:: One use of a tag at 110 ns, mean over the four channels (commit a8ca997, ``make sim-turnaround``)
   :header-rows: 1

   * - step
     - mean (ns)
     - least (ns)
   * - command register to the pins
     - 0.94
     - 0.94
   * - loaded latency of the channel model, 117 cycles
     - 109.71
     - 109.71
   * - beat 1 behind the beats of other commands, one beat a cycle
     - 1.24
     - 0
   * - beat 1 at the pins to the completion queue (read port register,
       completion register)
     - 1.88
     - 1.88
   * - completion queue to the core side's read (write pointer synchronizer)
     - 2.45
     - 1.97
   * - core side's read to the return pointer (stage a)
     - 1.00
     - 1.00
   * - return pointer to the release (return pointer synchronizer)
     - 2.37
     - 1.91
   * - release to the next command (next tag register, wait for a request)
     - 2.53
     - 1.88
   * - one use of a tag
     - 122.1
     -

The steps add up to 122.1 ns against the 122.5 ns that the rate gives, and
the 0.4 ns between them is not attributed.
Averaged over time, a channel's 48 tags are 44.36 on the channel, 2.65
returning and 0.99 free.

The return loop, from beat 1 at the pins to the next command with the tag,
takes 11.16 ns on average and 11 channel cycles (10.31 ns) at the least.
It is 90% of the 12.4 ns that a use spends beyond the loaded latency, and
beat 1 queued behind other beats is the other 10%.
The loop's least is set by the partition's registers and by the two
synchronizers of the completion queue's pointers, which the crossings need.
Its 0.85 ns above the least comes from the phase of the two clocks at the
synchronizers and from tags left free while no request waits at the head of
the request FIFO, which happens in 6.7% to 12.4% of channel cycles.

Without an RTL change the gap stays.
The loop is fixed by the RTL and the beat queueing by the channel.
Only the wait for a request depends on the workload, and a workload that
kept a request at the head of every request FIFO would gain at most the
0.65 ns by which release to command exceeds its least, about 0.5% of a use.
By the same count, 48 tags would reach 14 GB/s a channel at a loaded latency
of about 97 ns.

The gap closes with ``OUTSTANDING`` 54 at the partition's next synthesis.
``make sim-turnaround OUTSTANDING=N`` builds the bench from a copy of the
partition with that default, and its results are below.
At 64 the tags no longer bind, since 4.16 of them are free on average and
no request waits in 53% of cycles, and the core side's rate sets the figure
(test=workload gives 63.49 GB/s at 80 ns).
Each added tag costs 256 flops of fragment store.
The RTL is frozen with ``OUTSTANDING`` 48, so the figure of record stays
50.14 GB/s.

.. list-table:: test=workload_110 by ``OUTSTANDING`` (commit a8ca997, ``make sim-turnaround OUTSTANDING=N``)
   :header-rows: 1

   * - ``OUTSTANDING``
     - ``read_gbps_110`` (GB/s)
     - a channel (GB/s)
     - beat 1 to reuse, mean (ns)
     - free tags, mean
     - partition source
   * - 48
     - 50.14
     - 12.53
     - 11.16
     - 0.99
     - the RTL
   * - 54
     - 56.61
     - 14.15
     - 11.21
     - 1.14
     - copy, not synthesized
   * - 64
     - 63.20
     - 15.80
     - 16.95
     - 4.16
     - copy, not synthesized

These runs are RTL simulation alone.
Only test=workload_110 ran on the copies at 54 and 64, where it passed.
Neither copy was synthesized or placed.

Sign-off of the testbench
-------------------------

The sign-off command judges the testbench as well as the design.
All runs together must reach 90% of the RTL's lines and branches.
The runs must catch 26 of 30 mutants drawn over all modules and 14 of 20
drawn in control logic, and every run must pass with no mutant inserted.
Every run must also pass on the synthesized netlist and on the final
netlist, from three random start states and from all ones.

The project's own scripts add a scan shift simulation through each of the
28 chains and a short four-state simulation in which no control output is
unknown after reset.

Reset from an unknown state
---------------------------

``make sim-reset-x`` runs each level in Icarus Verilog, four-state, from a start
in which every flop and memory bit is unknown.
All resets are held for 64 ns, the specification's minimum, and released
together, and after 400 idle cycles each reset is asserted alone for 64 ns.
From the first clock edge after each release, every control output must be 0
or 1 at both edges of its own clock.
``make sim-reset-x-synth`` runs the same testbenches on the synthesized
netlists with cell models generated from the typical Liberty.

.. list-table:: Outputs held to known values
   :header-rows: 1

   * - level
     - control outputs
     - not judged
   * - ``rdc_top``
     - ``req_ready``, ``rsp_valid``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``chN_cmd_valid``
     - the response payload, ``chN_cmd_data``, ``ahb_hrdata`` and ``scan_out``,
       which mean something only under their valid or the AHB data phase
   * - ``rdc_chan``
     - ``issue_ready``, ``fill_valid``, ``stat_busy``, ``stat_down``, ``wake``,
       ``cmd_valid`` and the four ``stat_*_gray`` counts
     - ``cmd_data`` and the fill payload

The Gray counts are judged because the other clock domain samples them every
cycle with no qualifier.
``make sim-reset-x-damaged`` forces an unknown value onto ``ch2_cmd_valid`` and
passes only when the check names that port.

Scan shift
----------

``make sim-scan-LEVEL`` reads the routed database, traces every chain in its
netlist from ``scan_in`` to ``scan_out``, and simulates the netlist with cell
models in Verilator, every flop starting from a random value.
The partition's clock pins are tied to scan_clk as the top's clock muxes do,
and the top runs with ``scan_mode`` high and its functional clocks running, so
that the muxes must block them.
Each chain shifts a random pattern of its own for the longest chain plus 64
cycles.
A chain passes when its ``scan_out`` matches its own ``scan_in`` at exactly one
length and polarity, that length equals both the netlist trace and the flow's
chain report, and the lengths add up to the netlist's scan flops.
``SCAN_SIM=icarus`` runs the same check four-state, where the first known bit
reaches ``scan_out`` exactly one chain length after the start.
The damaged variant swaps the ``SI`` pins of two flops in different chains and
cuts a third, and passes only when exactly those three chains fail.
