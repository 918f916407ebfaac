Integration notes
=================

Wrangell-RDC is placed in the expander's top level as one hard block,
``rdc_top``, which contains four copies of the hardened channel partition
``rdc_chan``.
Its host ports face the CXL controller on the north edge, its four channel
ports face the LPDDR5X PHYs on the south edge, and its configuration port
faces the fabric on the west edge.

Views
-----

Both levels are handed over, built by the project's Makefile from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - view
     - levels
     - content
   * - GDS
     - ``rdc_top``, ``rdc_chan``
     - Final layout.
       The top's GDS contains the four partitions.
   * - LEF
     - ``rdc_top``, ``rdc_chan``
     - Abstract with pins and obstructions, M1 to M7 for the top and M1 to
       M5 for the partition.
   * - Liberty
     - ``rdc_top``, ``rdc_chan``
     - One timing model per corner (SS, FF and TT), each written in a
       session with that corner alone and from constraints without a
       driving cell on the clock ports.
   * - netlist
     - ``rdc_top``, ``rdc_chan``
     - Final Verilog netlist with scan.
   * - SPEF
     - ``rdc_top``, ``rdc_chan``
     - Extracted parasitics per corner.
   * - SDC
     - ``rdc_top``, ``rdc_chan``
     - Constraints of the ``func`` and ``shift`` modes.
   * - clock report
     - ``rdc_top``
     - The ``clk_core`` trunk plan and the measured latency and skew of
       every region, in the table below.

.. list-table:: Clock regions of N03E, min / mean / max (skew) in ps, partitions' registers included
   :header-rows: 1

   * - region
     - gate open while
     - SS
     - TT
     - FF
   * - splitter
     - ``req_valid``, a request in the skid buffer or line sequencer, or a reset
     - 528.0 / 549.5 / 580.7 (52.7)
     - 401.1 / 411.5 / 443.5 (42.4)
     - 322.0 / 333.5 / 368.6 (46.6)
   * - picker and ``rdc_slots``
     - a slot allocated, a request in the splitter, ``req_valid``, a selected slot, a bank read in flight, a line in the response queue or register, or a reset
     - 542.1 / 553.6 / 576.5 (34.5)
     - 400.0 / 410.1 / 427.7 (27.7)
     - 320.1 / 329.1 / 341.9 (21.8)
   * - bank pair 0
     - a slot of pair 0 allocated, or a reset
     - 546.2 / 573.6 / 586.4 (40.2)
     - 410.8 / 442.3 / 453.8 (43.0)
     - 333.6 / 368.8 / 380.6 (46.9)
   * - bank pair 1
     - a slot of pair 1 allocated, or a reset
     - 545.6 / 552.4 / 557.4 (11.8)
     - 405.7 / 411.9 / 417.8 (12.1)
     - 326.0 / 333.3 / 339.8 (13.8)
   * - bank pair 2
     - a slot of pair 2 allocated, or a reset
     - 562.1 / 574.6 / 578.2 (16.2)
     - 419.8 / 427.6 / 430.5 (10.7)
     - 338.1 / 344.6 / 347.1 (9.0)
   * - bank pair 3
     - a slot of pair 3 allocated, or a reset
     - 541.0 / 575.1 / 585.1 (44.1)
     - 403.4 / 433.3 / 442.4 (39.0)
     - 325.2 / 354.0 / 363.5 (38.3)
   * - partition 0 core side
     - an issue to 0 pending, its ``stat_busy`` or ``wake``, either of its resets, or the channel down
     - 541.2 / 566.6 / 591.7 (50.5)
     - 412.3 / 433.9 / 456.0 (43.7)
     - 339.8 / 359.6 / 381.0 (41.2)
   * - partition 1 core side
     - the same terms of partition 1
     - 531.8 / 557.1 / 582.2 (50.4)
     - 399.9 / 421.4 / 443.5 (43.6)
     - 325.3 / 345.1 / 366.5 (41.2)
   * - partition 2 core side
     - the same terms of partition 2
     - 523.7 / 549.0 / 574.2 (50.5)
     - 396.8 / 418.3 / 440.4 (43.6)
     - 325.1 / 344.9 / 366.3 (41.2)
   * - partition 3 core side
     - the same terms of partition 3
     - 524.4 / 549.8 / 574.9 (50.5)
     - 400.9 / 422.4 / 444.5 (43.6)
     - 331.4 / 351.3 / 372.6 (41.2)
   * - ungated branch (``clk_free``)
     - always running
     - 546.3 / 553.1 / 556.9 (10.6)
     - 406.4 / 413.8 / 417.6 (11.2)
     - 326.0 / 333.9 / 338.0 (11.9)
   * - all ``clk_core`` sinks
     - target at most 595 ps, skew at most 100 ps
     - 523.7 / 556.9 / 591.7 (68.0)
     - 396.8 / 420.5 / 456.0 (59.2)
     - 320.1 / 343.8 / 381.0 (60.9)
   * - ``clk_ch0`` to ``clk_ch3``, each
     - not gated at the top; target at most 350 ps, skew at most 80 ps
     - 303.7 / 341.9 / 381.7 (78.0)
     - 234.6 / 265.7 / 294.7 (60.1)
     - 196.2 / 223.6 / 247.0 (50.8)

The figures come from ``make check-clock-tree-rdc_top`` on the final database of run N03E (N03D,
the top that ``make signoff`` built from synthesis, with the fourth ECO stage of commit
``3f596d9``, which gives clock cells their SLVT twins), with its sign-off extraction.
A partition's registers are timed flat over both sign-off netlists, from the top's clock ports,
by the flat timing session of the same corner; the partition is K07E2.
The ``clk_ch0`` row is that of ``clk_ch0``; the other three channels differ from it by at most
0.6 ps.
clk_core meets its insertion and skew targets at every corner; clk_chN misses its insertion
target at SS (see the run record *N03E*).
Against N03D, the released top before N03E, every clk_core sink is 21 ps earlier through the
SLVT root, and the latest sinks of bank pair 0 and of the splitter a further 40.6 and 53.3 ps at
SS through their late sub-branches; timed flat, N03D's sinks read 544.9 to 655.2 ps at SS with
110.3 ps of skew.

Hand-off package
----------------

The package holds both levels as they were signed off.
``make handoff HANDOFF_RUN=NAME`` builds it in ``build/handoff`` from each
level's final database and from the parasitics that the level's sign-off run
extracted, so it must follow ``make signoff``.
It rebuilds neither, and it stops when a level's sign-off run read a database
other than the final one.
Each call starts the package afresh and takes about 8 minutes on three
single-threaded sessions.

.. list-table:: Files of each level (``L`` is ``rdc_top`` or ``rdc_chan``)
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``L.gds``
     - Final layout.
       The top's contains the four partitions.
   * - ``L.def``
     - Final placement and routing.
   * - ``L.v``
     - Netlist for timing and simulation, without fillers, decaps and taps.
   * - ``L.phys.v``
     - Netlist with every cell, physical-only ones included, and the
       ``VDD`` and ``VSS`` connections.
   * - ``L_ss.spef``, ``L_tt.spef``, ``L_ff.spef``
     - Parasitics of the sign-off run, one file per corner.
       The kit has one set of extraction rules, so the three differ only in
       their first line.
   * - ``L.lef``
     - Abstract.
       The partition's is the one that the top was built with.
   * - ``L_ss.lib``, ``L_tt.lib``, ``L_ff.lib``
     - Timing views, each written with its corner alone and without driving
       cells.
       The top's are written from the package's own ``func`` constraints.
       The timer that writes them leaves the on-chip variation derates and
       the data pin's slew out of every input check, so each setup and hold
       check is grown by the level's own timing with derates and given as a
       table over the data pin's transition (10 to 320 ps); the partition's
       tables also run over the clock pin's transition (10 to 160 ps).
   * - ``L.func.sdc``, ``L.shift.sdc``
     - Constraints of each mode.
   * - ``rdc_top.budgets.sdc``
     - Port budgets of the top for timing it as its views.
   * - ``manifest.txt``
     - The commit, the run, and every file with its size, SHA-256 and
       generator.

Every text file names its generator and the run and commit in its first
line.
The manifest also says whether the work tree had modified tracked files.

Constraints
~~~~~~~~~~~

Each SDC is the project's constraints of that mode as the timer holds them
on the routed database at each corner, written out by ``write_sdc``.
It sources nothing and names no path outside the design.
Times are in ps and capacitances in fF, and every clock with a source is
propagated.
A few values depend on the corner, and the file takes them from the Tcl
variable ``rdc_corner`` (``ss``, ``tt`` or ``ff``), which must be set before
the file is read:

* the latency of the controller's clock ``clk_host`` (595, 427 and 333 ps),
* the latency of each channel's port clock ``clk_chN_phy``, the mean arrival
  of ``clk_chN`` at partition N's registers,
* the register whose clock arrival each port delay counts from
  (``-reference_pin``), the one nearest the mean arrival of its clock.

Recovery, removal and clock-gating checks are settings of the timer, not
constraints, and must be enabled where sign-off is repeated.
The kit's clock-gate cells carry a condition on their clock arc under which
OpenSTA passes no edge through a gate whose enable is held at 1.
In ``shift`` every gated register would then go untimed, so the package's
sessions, like sign-off, read the sequential libraries without that condition.

``rdc_top.budgets.sdc`` restates the top's ``func`` port budgets at its pins.
Each budget that counts from the top's own registers counts there from a
virtual clock (``clk_core_registers``, ``hclk_registers``) with the early and
late arrival of the reference register as its latency.
Lines that name inner pins or cells of the top, and the derates, are left
out, since the views already hold the insertion and on-chip variation.

Reading back
~~~~~~~~~~~~

``make handoff`` reads the package back in two ways, each in fresh sessions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reading
     - passes when
   * - netlist
     - For each level, mode and corner, OpenSTA reads the cell libraries,
       ``L.v``, the mode's SDC and the corner's SPEF without a warning, and
       every loaded net is annotated.
       Worst setup and hold slack equal the sign-off run's within 0.5 ps.
       The table is ``build/handoff_work/readback.rpt``.
   * - owner's
     - The files match the manifest.
       At each corner OpenROAD links a netlist that places ``rdc_top`` alone,
       port for port, against the top's LEF and Liberty views without a
       warning, every pin of the abstract has a port in the view, and
       ``rdc_top.budgets.sdc`` is read.
       Every port that the netlist reading times is timed through the views
       and meets its budget.

The owner's reading also reports the largest difference between a port's
slack through the views and in the netlist.
The views model a port by one arc per clock, so they can differ by some tens
of ps at a port.
At ``ahb_hrdata`` they give far more hold slack than the netlist, because
the netlist also times those outputs from the registers of other clocks.
Hold at those outputs is therefore taken from the netlist reading.

``make handoff-damaged`` copies the package three times and damages each
copy: a file changed after the manifest was written, a top view at SS whose
setup constraints are 300 ps larger, and a top abstract without
``req_valid``.
The owner's reading must fail on each, with its own message.

Outline and pins
----------------

The die is 624.78 x 274.32 um (171,390 um2, 2.28:1), with a core of
620.5 x 270.0 um (run T05); the first full pass had 618.35 x 271.08 um.
Each partition is 145.7 x 122.0 um, with its pins on M5 (north and south
edges) and M4 (east edge), placed from its pin map (``flow/rdc_chan/pin_map.tcl``).
The top's own pins are on M4 (east and west edges) and M5 (north and south
edges).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports
   * - north
     - ``clk_core`` and ``rst_core_n`` at the middle, host request and
       response ports
   * - south
     - ``clk_chN``, ``rst_chN_n`` and the command and read ports of channel
       N, under partition N, partitions 0 to 3 from west to east
   * - west
     - ``hclk``, ``hresetn`` and the AHB port
   * - east
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[27:0]`` and
       ``scan_out[27:0]``

Every port has its buffer in the block, next to its pin.
The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output.

The block's supply is reached on its M8 and M9 mesh: straps 2 um wide on
an 8 um pitch on both layers, VDD and VSS alternating.
Its static IR drop is analysed with 16 um bump pads on a 40 um
checkerboard of VDD and VSS sites (45 of each on the T05 die), each pad
feeding the M9 straps of its rail beneath it (``scripts/bump_sources.tcl``).
On T05 the drop was 1.67% (11.67 mV) from the bumps to any cell, against the
specification's 2.5% for the top; inside a partition it was 0.31% from its
M5 supply pins (K04E), against 0.5%.
The chip must feed the mesh at that pitch or denser, with pads of at least
that size.

Power over the bench's workload was 136.17 mW for the whole block (A01) and
16.84 mW for one partition (K04E), both at the typical corner, the only
corner that the sign-off command's power check reads; no figure at SS or FF
has been measured. The configuration registers and their map are in the
interface specification, section *Configuration registers (AHB-Lite)*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - note
   * - ``clk_core``
     - 1.000 ns
     - the CXL controller's PLL
     - The block's sinks land at most 595 ps after the pin at SS.
   * - ``clk_ch0`` to ``clk_ch3``
     - 0.93765 ns
     - the PHY of each channel
     - Asynchronous to every other clock.
   * - ``hclk``
     - 4.000 ns
     - the fabric
     - Asynchronous to every other clock.
   * - ``scan_clk``
     - 10.000 ns
     - the tester
     - Used in shift mode only.

The host ports are budgeted on the assumption that the controller's
``clk_core`` flops land near 595 ps, as ours do.
The block meets its port budgets from its own mean clock arrival, and also
against a controller clock of 595 ps latency at SS, for setup and for hold
(Design plan, section Clocking).
A controller whose flops land elsewhere must be timed against the block's
Liberty views.

The channel ports are budgeted from the mean arrival of ``clk_chN`` at the
registers of partition N, which are the only registers on that clock
(Design plan, section Channel ports against the partitions' registers).
A PHY whose flops land elsewhere must be timed against the block's Liberty
views.

Resets
------

Every reset pin may fall and rise at any time and in any order, because each
is synchronized inside.
Each must be held low for at least 64 ns, derived in the Interface chapter,
section Resets.
Every flop resets synchronously, so every clock must run while any reset is
held.
A channel whose PHY clock is stopped must be held in ``rst_chN_n``, and its
clock must run for the whole minimum length before the reset is released.
While one channel is held in reset, the other channels and the host ports
keep running.

Channel obligations
-------------------

The channel controller behind each PHY must keep the rules of the Interface
chapter, sections Channel command port and Channel read port.

* Each command is answered by exactly two beats, beat 0 before beat 1, and
  beats of different tags may interleave.
* The read port has no backpressure, and the block never stalls it.
* At most 64 credits are granted in total.
* While ``rst_chN_n`` is low, and after it rises, no beat is returned for a
  command accepted before the reset.
* The credit state is reset with ``rst_chN_n``, and the initial credits are
  sent no earlier than 16 ``clk_chN`` cycles after ``rst_chN_n`` rises.
  The partition's channel side leaves reset at most five cycles after the
  pin rises (three synchronizer stages, the pin's phase and its input
  register), so no credit is lost.
* ``chN_cmd_valid`` is ignored while ``rst_chN_n`` is low.

A channel that stops answering is taken down by the block after the
configured timeout and its lines are returned poisoned.
``rst_chN_n`` brings it back.

Scan
----

Shift is the only test mode.
``scan_mode`` high selects ``scan_clk`` at the root of ``clk_core``, of every
``clk_chN`` and of ``hclk``, and ``scan_en`` high shifts every chain and opens
every clock gate.
In functional operation ``scan_mode`` and ``scan_en`` must be low.
The scan ports have 2.0 ns of input and output delay at ``scan_clk``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain c (``scan_in[c]`` to ``scan_out[c]``)
     - level
     - clock
   * - 6k
     - partition k
     - ``clk_core``
   * - 6k+1 to 6k+5
     - partition k
     - channel clock of partition k
   * - 24 to 26
     - top
     - ``clk_core``
   * - 27
     - top
     - ``hclk``

Each chain stays inside one clock tree and needs no lockup latch.
The estimated lengths are in the Design plan, section Scan, and the final
order is that of the final netlist.
