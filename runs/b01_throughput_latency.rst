B01: throughput at 110 ns and the latency bound
===============================================

The twelve bench runs were repeated on the RTL with two additions, and the
figures of A01 stand: ``read_gbps`` 63.49 GB/s and ``read_gbps_110``
50.14 GB/s.
The workload runs now print, for each channel and at the pins, the mean
time from a command to its beat 1 and the time from beat 1 to the next
command with the same tag.
``tb/rdc_monitors.sv`` binds a latency monitor and a tag monitor into
``rdc_top``.
They are built into a separate simulation of the same bench, since the
sign-off bench must not look inside the design.

Throughput at 110 ns
--------------------

The sizing estimate that 48 tags carry about 14 GB/s a channel at 110 ns
holds a tag for the loaded latency alone.
In test=workload_110 a tag of the partition is used once in 131.0 channel
cycles (122.8 ns), so 48 tags carry 12.51 GB/s.
Of the 12.8 ns above 110 ns, 11.2 ns are the tag's return loop, from beat 1
at the pins to the next command with the tag.
The loop is 11 cycles at the least: two registers into the completion
queue, the write pointer synchronizer into clk_core, stage a of the core
side's read, the return pointer synchronizer back into clk_ch, the release
and next tag registers, and the command register.
The rest is beats queued behind each other at one beat a cycle (1.3 cycles)
and tags left free while no request waits at the head of the request FIFO.
The channel model grants 64 credits against 48 tags, so credits never held
a command back.

.. code-block:: text

   FIGURE read_gbps_110 50.14
   channel 0: 12.51 GB/s, 43.74 commands open on average, beat 1 118.42 cycles after its command on average
   channel 0: tag reuse 11/11.58/23 cycles (min/mean/max) from beat 1 to the next command with the tag, over 782 reuses
   tags of channel 0 over 2132 cycles: 44.47 on the channel, 2.63 returning, 0.89 free; no request with a free tag in 6.7% of cycles
   tags of channel 0: enqueue to core read           2.39 ns mean,   1.97 min,   2.97 max over 783 reuses
   tags of channel 0: return pointer to release      2.37 ns mean,   1.91 min,   2.84 max over 783 reuses
   tags of channel 0: beat 1 to reuse               10.86 ns mean,  10.32 min,  21.57 max over 783 reuses

.. list-table::
   :header-rows: 1

   * - tag lifetime at 110 ns
     - per channel
     - over four channels
   * - loaded latency alone (the sizing estimate)
     - 13.96 GB/s
     - 55.8 GB/s
   * - plus the 8 ns return path of the Design plan
     - 13.0 GB/s
     - 52 GB/s
   * - measured, 122.8 ns
     - 12.51 GB/s
     - 50.14 GB/s

Without an RTL change the rate stays as measured.
The loop cannot lose its synchronizers, and a loop of those alone would
still give only 13.2 GB/s.
``OUTSTANDING`` of 54 at the measured lifetime gives 14.07 GB/s, and 64
about 16.7 GB/s, short of the channel's 17.06 GB/s since the loop is over
the 10 ns that the plan allows at 64.
Either value is inside the allowed 48 to 96 and needs an RTL change with a
new synthesis of the partition, whose store grows by 256 flops a tag.

Latency bound
-------------

The latency monitor judged 249 lines over the twelve runs, each with no
finished line ahead of it, none overtaking it and ``rsp_ready`` high.
Every one left at cycle 7 after ``fill_valid`` of its last fragment first
rose at the top, against the bound of 8.
The sign-off bench itself measures from the last beat at the pins, and its
maximum is 18.8 cycles, on single lines after 150 ns of idle in test=wake,
against its own bound of 22.

.. code-block:: text

   latency bound: 23 lines judged in wake, at most 7 cycles from fill_valid of the last fragment to the transfer, bound 8
   latency bound: worst line slot 20, last fragment at 1426.000 ns, 210 cycles after the previous transfer
   wake: worst latency from last beat to response 18.8 cycles

With ``+latency_bound=6`` the monitor fails test=wake, as it must:

.. code-block:: text

   ERROR 1433.000 ns: slot 20 transferred 7 cycles after fill_valid of its last fragment rose at 1426.000 ns, bound 6
   BENCH FAIL: 20 errors in wake

Commands
--------

The sign-off bench ran as ``signoff run signoff/rdc_top.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run signoff/rdc_chan.toml
--only lock,design,bench,coverage``.
The added measurements change no stimulus, and the bench's results are
those of A01.

.. list-table::
   :header-rows: 1

   * - sign-off bench
     - A01
     - B01
   * - runs passed, rdc_top and rdc_chan
     - 12 of 12
     - 12 of 12
   * - ``read_gbps``, ``read_gbps_110``
     - 63.49, 50.14 GB/s
     - 63.49, 50.14 GB/s
   * - lines and branches covered, rdc_top
     - 100%, 100%
     - 100% (621), 100% (229)
   * - mutants caught, drawn and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The monitors were built in a scratch checkout with the cell models of
``make sim-cells`` and run with each of the bench's plusargs:

.. code-block:: text

   verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP --timescale 1ns/1ps --top-module rdc_tb -Mdir build/sim/monitors -o bench \
     build/sim/cells.v macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv \
     RTL_AND_BENCH_FILES tb/rdc_monitors.sv
   build/sim/monitors/bench +test=workload_110 +period_ns=1

Here ``RTL_AND_BENCH_FILES`` stands for the files and then the bench files
that ``designs/rdc_top.json`` lists, in their order.

Not checked
-----------

The monitors ran on the RTL only, with the bench's seeds.
``make sim-monitors`` now runs them over every bench run in the landing checks, and
``make sim-monitors-damaged`` shows the latency check failing at a bound of 6; neither is part
of ``make signoff``.
No judged line met a bank write of another line in its pair, the one case
that adds a cycle.
A larger ``OUTSTANDING`` was not simulated, because the RTL is frozen.
