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
     - Abstract with pins and obstructions.
       The top's signal pins are on M4 and M5 and its supply pins are its
       M9 straps, with obstructions on M1 to M9.
       The partition's signal pins are on M4 and M5 and its supply pins are
       its M5 straps, with obstructions on M1 to M5.
       Both also hold obstructions on the cells' threshold-voltage implant
       layers.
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

.. list-table:: Clock regions of N04B, min / mean / max (skew) in ps, partitions' registers included
   :header-rows: 1

   * - region
     - gate open while
     - SS
     - TT
     - FF
   * - splitter
     - ``req_valid``, a request in the skid buffer or line sequencer, or a reset
     - 536.0 / 554.9 / 587.3 (51.3)
     - 396.2 / 413.9 / 446.0 (49.8)
     - 317.3 / 334.0 / 367.6 (50.3)
   * - picker and ``rdc_slots``
     - a slot allocated, a request in the splitter, ``req_valid``, a selected slot, a bank read in flight, a line in the response queue or register, or a reset
     - 539.4 / 551.6 / 575.3 (35.9)
     - 398.8 / 408.3 / 426.8 (28.0)
     - 318.9 / 327.5 / 341.1 (22.2)
   * - bank pair 0
     - a slot of pair 0 allocated, or a reset
     - 544.5 / 579.2 / 587.8 (43.2)
     - 409.5 / 441.9 / 449.7 (40.1)
     - 332.6 / 365.3 / 373.3 (40.7)
   * - bank pair 1
     - a slot of pair 1 allocated, or a reset
     - 547.9 / 563.5 / 579.3 (31.4)
     - 408.9 / 421.3 / 435.4 (26.5)
     - 331.1 / 341.7 / 354.7 (23.6)
   * - bank pair 2
     - a slot of pair 2 allocated, or a reset
     - 550.6 / 561.9 / 565.8 (15.2)
     - 409.6 / 416.8 / 420.4 (10.8)
     - 328.7 / 335.0 / 338.6 (9.8)
   * - bank pair 3
     - a slot of pair 3 allocated, or a reset
     - 556.7 / 580.6 / 586.0 (29.3)
     - 418.4 / 446.7 / 454.4 (36.0)
     - 339.6 / 372.9 / 383.3 (43.6)
   * - partition 0 core side
     - an issue to 0 pending, its ``stat_busy`` or ``wake``, either of its resets, or the channel down
     - 538.5 / 563.8 / 589.0 (50.5)
     - 412.6 / 434.2 / 456.2 (43.6)
     - 342.4 / 362.4 / 383.6 (41.2)
   * - partition 1 core side
     - the same terms of partition 1
     - 529.5 / 554.7 / 579.9 (50.4)
     - 398.2 / 419.7 / 441.8 (43.6)
     - 323.9 / 343.7 / 365.1 (41.2)
   * - partition 2 core side
     - the same terms of partition 2
     - 532.6 / 557.8 / 583.0 (50.4)
     - 403.7 / 425.2 / 447.3 (43.6)
     - 330.8 / 350.6 / 372.0 (41.2)
   * - partition 3 core side
     - the same terms of partition 3
     - 538.9 / 564.2 / 589.3 (50.4)
     - 417.1 / 438.7 / 460.7 (43.6)
     - 349.5 / 369.5 / 390.7 (41.2)
   * - ungated branch (``clk_free``)
     - always running
     - 551.2 / 555.7 / 560.6 (9.3)
     - 410.5 / 416.2 / 421.1 (10.6)
     - 329.8 / 336.2 / 341.2 (11.4)
   * - all ``clk_core`` sinks
     - target at most 595 ps, skew at most 100 ps
     - 529.5 / 559.3 / 589.3 (59.8)
     - 396.2 / 423.5 / 460.7 (64.5)
     - 317.3 / 347.4 / 390.7 (73.4)
   * - ``clk_ch0`` to ``clk_ch3``, each
     - not gated at the top; target at most 350 ps, skew at most 80 ps
     - 260.6 / 293.5 / 324.2 (63.6)
     - 208.7 / 236.7 / 261.1 (52.4)
     - 182.1 / 207.8 / 229.7 (47.6)

The figures come from ``make check-clock-tree-rdc_top`` on the final database of run N04B (the
top that ``make signoff`` built from synthesis on the partition of K07E3, with the fourth ECO
stage of commit ``d93944a``, which gives clock cells their SLVT twins and counts the partitions'
clk_core registers), with its sign-off extraction.
A partition's registers are timed flat over both sign-off netlists, from the top's clock ports,
by the flat timing session of the same corner; the partition is K07E3, whose clk_ch tree is
SLVT.
The ``clk_ch0`` row is that of ``clk_ch0``; the other three channels differ from it by at most
0.3 ps.
Both clocks meet their insertion and skew targets at every corner (run record *N04*).
Against N03E, the released top before N04B, the channel registers are reached up to 58.1 ps
earlier at SS through the partition's SLVT clk_ch tree.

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
620.5 x 270.0 um (N04B).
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
checkerboard of VDD and VSS sites (45 of each on the die), each pad
feeding the M9 straps of its rail beneath it (``scripts/bump_sources.tcl``).
The drop from the bumps to any cell is 1.69% on VDD and 1.73% (12.1 mV) on
VSS (N04B), against the specification's 2.5% for the top; inside a partition
it is 0.33% on VDD and 0.28% on VSS from its M5 supply pins (K07E3), against
0.5%.
The chip must feed the mesh at that pitch or denser, with pads of at least
that size.

Power over the bench's workload is 152.51 mW for the whole block (N04B),
with each partition counted at the 16.97 mW of its own run (K07E3), both at
the typical corner, the only corner that the sign-off command's power check
reads; no figure at SS or FF has been measured. The configuration registers and their map are in the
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
