K04, T06 and T05E: the partition on a larger core, and the top on it
=====================================================================

This pass took up the misses that K01E and T05 left (see :doc:`k01_partition_gates` and
:doc:`t05_top_closure`). The partition was rebuilt from its floorplan (K04), its post-route ECO
made it K04E, and T05's routed top was carried over to it by a second ECO (T05E).
A trial of the top's clock trunk (T06) was judged after the tree and not carried on.

K04: the partition from its floorplan
-------------------------------------

Three changes went into K04, each for a miss of K01E:

- **Utilization.** K01E held 10,085 um2 of cells and taps, 58.61% of its core. The die stays
  145.7 x 122.0 um, since the top is built round it, and the core now reaches to 0.54 um of the
  die's edge in place of 1.08 um: 144.6 x 121.0 um, 17,492 um2.
- **Pins.** ``flow/rdc_chan/pin_map.tcl``, written by ``scripts/write_pin_map.tcl`` from K01E's
  database, places every pin where K01E had it, so that a routed top still fits. The placer no
  longer orders the pins. K04's 602 pins after global placement equal the map.
- **Scan inputs.** The partition's scan inputs had no port buffer: they have no load when
  placement buffers the ports, and the chain reorder tied each chain's first flop to the port's
  net. Flat timing on T05 showed the cost (-110.2 ps on partition 1's ``scan_in[6]``). The stitch
  now gives each scan input a port buffer beside its pin, and the reorder starts each chain at
  its output, as the top's stitch does. The first K04 attempt stopped in the tree stage on the
  reorder's own check (``scan reorder: scan_in[0] has no port buffer``), which is how the missing
  buffer showed.

The placement changed with the core, and with it the store gate enables' paths: their worst
slack after the partition's routing was +16.5 ps at SS, where K01's was -22.8 ps after its ECO.

Early launch, tried and taken out
---------------------------------

Before the new placement was known, the enable paths' miss was taken at its cause: a store gate
copy's clock pin is reached 124 ps before the command register that launches its enable.
A step in the tree stage (``flow/early_launch.tcl``, taken out at commit 674d021) hung each register that launches a failing enable path one or more
buffer levels higher in its tree, but no earlier than its clock's earliest register, so that the
spread of register arrivals could not grow. Read inside the tree stage's own session, with the
clocks still ideal there, the arrivals were wrong (203.8 ps at ``u_cmd.cmd_data[43]_reg`` where
the propagated tree gives 349.9 ps). Read correctly, the launchers (``u_track.rd_tag_q``,
``u_cmd.cmd_data``) sit within 20 ps of clk_ch's earliest register (311.6 ps), and one buffer
level is 28 to 45 ps, so no move kept the spread, and the script moved nothing. It was taken out
of the flow; the tree stage is as it was.

The ECO's second stage
----------------------

After T05's ECO, setup at SS was -40.4 ps on 52 endpoints although the ECO had met it before its
reroute. The worst path runs from ``rsp_ready`` through a 55-load enable net whose rerouted wire
took 237 ps (``clone28290`` in the record's path). A second ECO stage (``eco2``) now repairs
what the first leaves, on the first one's extracted wires. It was meant to route only the nets it
changes:

- with the other nets' wires and guides kept, the router assigned tracks to every net again,
  over its old wires: 277,934 violations at 10% of its first pass on T05's ECO database, and the
  trial was stopped;
- with the other nets' guides cleared, it read 1,008,084 violations a third of the way through
  its first pass on K01E, and that trial was stopped too.

Both stages therefore route every signal net again from its guides; the second runs only where
the first left a violation, and otherwise passes the database on. The top's ECO now repairs
setup to 20 ps ahead of its reroute, and runs on the router's 8 threads.

Both ECO stages also split a register clock leaf whose slew at the slow corner is over 75 ps
(about 55 ps at typical): its buffer moves to the centre of one half of its sinks, and a copy
fed from the same net drives the other half. T05's 13 crossbar flops at 145.7 ps of clock slew
at typical are the reason.

The partition's views
---------------------

The views that the top reads were written with the parasitics of the partition's detailed-route
stage (``route.spef``), not of the ECO database that became final, so every net that the ECO
added or changed was timed without its wire. The final stage now copies the extraction of the
database it takes (``final.spef``), and the views read that. K01E's views, and T05's figures on
them, carry the old error.

T06: the top's partition branches, judged after the tree
--------------------------------------------------------

T05's outer partition branch took 293 ps in seven BUFx12f stages over 410 um. T06 rebuilt T05's
tree with a BUFx16f every 120 um on the four partition branches only (an attempt with every
branch at 120 um left a pair branch of 117 um without a repeater and gave its SRAMs 714 ps).
Before balancing, with placement's estimate, the outer partition's latest sink came to 587.2 ps
against T05's 596.7 ps, and the inner one's to 557.5 against 563.0: about 10 ps, where the
routed T05 lost about 80 ps against its own estimate on the same branch. The trial was stopped
before global route and the tree is as in T05. The trunk's routed delay, not its buffer count,
is where the clk_core insertion goes.

T05E: T05 on K04's partition
----------------------------

K04 keeps K01E's outline and pins, but its M5 supply straps, which are its supply pins, stand
0.54 um further west. ``scripts/move_partition_supply.tcl`` replaced the routed T05 database's
copy of the partition's supply pins from K04's abstract and moved the top's M5-M6 vias onto the
new straps: 54 straps replaced and 2,376 vias moved (594 on each partition). The ECO stages then
ran on the result with K04's views.

The first stage's figures on T05E, from the flow's own extraction (``eco.rpt``)::

   stage   corner   setup ps  failing    hold ps  failing  slew pins
   before  ss          -24.8        3       -6.1        1        122
   before  ff          -24.0      158      -12.8      141         83
   after   ss          -32.4       42        6.5        0         67
   after   tt          -58.1       52       -4.3        3         65
   after   ff          -85.9      184      -11.7        4        103

Setup at TT and FF in this session counts the channels' virtual clocks at the slow corner's
latency, so only SS setup is read from it. It split 5 slow clock leaves, added 1,606 hold
buffers, and changed 3,948 nets. With 20 ps of setup in hand before the reroute, setup at SS
still fell to -32.4 ps after it, and 67 pins are over the slew limit: the reroute of the whole
top moves the long crossbar and picker nets by more than a margin of that size covers. The
second stage was started on K04E's final views; it had not finished when this pass closed, and
the top has not been signed off on K04E.

K04E: sign-off
--------------

``signoff run signoff/rdc_chan.toml --record`` on K04E (``runs/signoff.csv``)::

   FAIL  slack        29 of 31 items passed
         fail pending/hold/*: nothing fails under the pending row rdc_chan:slack:hold/*: remove the row
         fail setup/func/SS: -0.017149 ns (at least 0), cfg_load to stat_busy_reg/D; 94 of 33969 endpoints miss, by 0.5298 ns in all
   SIGNOFF FAIL rdc_chan (not signed off): 26 passed; failed: slack

Hold now passes at every corner (FF +10.5 ps), so the pending row for it is removed. IR drop is
0.31% (2.17 mV), clock slew 47.8 ps at TT, power 16.84 mW (K01E: 16.29 mW).

Every setup miss is a clk_core input port: ``cfg_load``, ``cfg_timeout`` and ``fill_ready`` into
the fill register. The data path of the worst one takes the same 165 ps in the ECO stage and in
sign-off, but sign-off counts the port's budget from ``u_done.u_write_sync.stage[0][10]_reg``,
which it finds nearest the clock's mean arrival and whose late arrival is 287.2 ps, where the
ECO's session took a register at 270.8 ps. The ECO therefore met these paths by its own count
(-0.7 ps worst after its second stage) and sign-off misses them by up to 17.1 ps. The same paths
need hold delay at FF, since their minimum input delay is 0: ``cfg_load`` passes two hold
buffers (55 ps at SS).

A threshold-voltage ECO was tried on K04E: every cell on a path under 25 ps (then 10 ps) of
slack took its SLVT twin, with the same footprint, so no wire changed. By the stage's own count
only 2 cells were on such paths (worst -0.7 to +2.9 ps), so it could not reach the paths that
sign-off counts, and it was not kept. The fix has to start from the budget's reference: the ECO
stage should take the register that sign-off takes.

The partition's own checks on K04E:

- ``make check-layout-rdc_chan``: utilization 58.71% (10,269 um2 of cells and taps on
  17,492 um2), over 58%. The core grew 1.7% and the cells 1.8%.
- ``make check-clock-tree-rdc_chan``: clk_ch 278.7 to 369.3 ps at SS with 90.6 ps of skew (over
  350 and 80; K01E 269.8 to 344.4 and 74.6); TT (208.0 to 285.8 ps, 77.9 ps) and FF pass;
  clk_core 241.3 to 308.6 ps, 67.2 ps at SS.
- ``make check-vt-share-rdc_chan``: SLVT 1.3%.
- ``make sim-scan-rdc_chan``: scan shift passes through all 6 chains (16,490 flops).

Against K01E, K04E gains the store gate enables and hold, and loses on clk_ch and on
utilization. The picture is ``img/rdc_chan_k04e.png``.

The port budgets' reference, found and fixed
--------------------------------------------

The sign-off SDC picks each budget's reference register from the clock arrivals that the timer
has when the SDC is read. The ECO stage read its constraints ahead of its parasitics, so it
picked a register on unwired arrivals, 16.4 ps earlier than the one sign-off picks. The ECO
stages and the corner reports now read the parasitics first. On K04's first-stage database the
ECO's own count then reads -11.3 ps at SS on 58 endpoints where it had read +5.3 ps, in line
with sign-off.

The second stage was run again on that database with the fix (K04E2). It repaired hold and
slew, but its setup repair left -11.0 ps at SS on 37 endpoints, the same input-port paths:
they carry the hold buffers that were put in while the budgets counted from the earlier
register, and repair does not take buffers out. A step that removes the hold buffers on setup
misses where every hold path through them keeps 40 ps found 45 of them, but ``remove_buffers``
removed none inside the ECO session (``RSZ-0026 Removed 0 buffers``; in a session of its own it
removes them), so the step was taken out again, and the run that carried it is the same as
K04E2.

K04E2 was handed to ``signoff run signoff/rdc_chan.toml --record``. Its slack check, which ends
four minutes into the run, reads::

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.010969 ns (at least 0), fill_ready to u_done.fill_data[58]_reg/D; 37 of 33969 endpoints miss, by 0.2001 ns in all

This is the ECO's own figure (-11.0 ps on 37 endpoints), so the flow and sign-off now agree on
these paths. Hold passes. The run's later checks had not finished when this pass closed, so
``runs/signoff.csv`` keeps K04E's figures, and K04E2 has no verdict of its own.
