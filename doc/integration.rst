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

.. list-table:: Clock regions of T08E, min / mean / max (skew) in ps, partitions' registers included
   :header-rows: 1

   * - region
     - gate open while
     - SS
     - TT
     - FF
   * - splitter
     - ``req_valid``, a request in the skid buffer or line sequencer, or a reset
     - 563.3 / 580.6 / 649.9 (86.7)
     - 414.1 / 430.6 / 488.4 (74.3)
     - 329.4 / 345.0 / 396.6 (67.1)
   * - picker and ``rdc_slots``
     - a slot allocated, a request in the splitter, ``req_valid``, a selected slot, a bank read in flight, a line in the response queue or register, or a reset
     - 561.8 / 574.4 / 588.4 (26.6)
     - 411.8 / 421.5 / 432.2 (20.4)
     - 326.3 / 334.9 / 344.3 (18.0)
   * - bank pair 0
     - a slot of pair 0 allocated, or a reset
     - 585.5 / 616.4 / 637.7 (52.2)
     - 435.6 / 465.2 / 483.7 (48.1)
     - 349.8 / 379.8 / 396.8 (47.0)
   * - bank pair 1
     - a slot of pair 1 allocated, or a reset
     - 562.3 / 583.9 / 605.1 (42.8)
     - 414.2 / 433.2 / 452.7 (38.4)
     - 329.1 / 348.1 / 366.4 (37.3)
   * - bank pair 2
     - a slot of pair 2 allocated, or a reset
     - 557.1 / 563.8 / 576.9 (19.8)
     - 408.8 / 414.3 / 423.7 (14.9)
     - 325.0 / 329.7 / 337.0 (12.1)
   * - bank pair 3
     - a slot of pair 3 allocated, or a reset
     - 581.9 / 618.4 / 632.5 (50.6)
     - 433.3 / 466.3 / 478.2 (44.9)
     - 348.2 / 381.1 / 389.7 (41.5)
   * - partition 0 core side
     - an issue to 0 pending, its ``stat_busy`` or ``wake``, either of its resets, or the channel down
     - 600.8 / 626.9 / 651.2 (50.4)
     - 451.0 / 472.8 / 494.6 (43.6)
     - 367.4 / 387.3 / 408.6 (41.2)
   * - partition 1 core side
     - the same terms of partition 1
     - 575.6 / 601.7 / 626.0 (50.4)
     - 423.8 / 445.6 / 467.4 (43.6)
     - 339.0 / 358.9 / 380.2 (41.2)
   * - partition 2 core side
     - the same terms of partition 2
     - 577.2 / 603.3 / 627.6 (50.4)
     - 426.5 / 448.3 / 470.1 (43.6)
     - 342.5 / 362.4 / 383.7 (41.2)
   * - partition 3 core side
     - the same terms of partition 3
     - 607.7 / 633.8 / 658.1 (50.4)
     - 454.3 / 476.1 / 497.9 (43.6)
     - 369.1 / 389.0 / 410.3 (41.2)
   * - ungated branch (``clk_free``)
     - always running
     - 561.7 / 565.4 / 570.3 (8.6)
     - 413.0 / 418.0 / 423.1 (10.1)
     - 327.4 / 333.0 / 338.2 (10.8)
   * - all ``clk_core`` sinks
     - target at most 595 ps, skew at most 100 ps
     - 557.1 / 600.4 / 658.1 (101.0)
     - 408.8 / 446.5 / 497.9 (89.1)
     - 325.0 / 360.3 / 410.3 (85.3)
   * - ``clk_ch0`` to ``clk_ch3``, each
     - not gated at the top; target at most 350 ps, skew at most 80 ps
     - 359.6 / 398.0 / 438.3 (77.9)
     - 266.1 / 297.2 / 327.0 (60.1)
     - 215.9 / 243.2 / 267.3 (50.7)

The figures come from ``make check-clock-tree-rdc_top`` on the routed top of run T08 after its
first ECO stage (T08E), with the sign-off extraction and the partition's own report of K07E2.
A partition's registers count as the arrival at its clock pin plus the partition's own
insertion.
They are not from a release run: no top has been signed off yet, and SS misses the targets
(see the run record *T07 and T08: the top on the current partition, and its clk_core trunk*).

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
