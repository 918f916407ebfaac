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

.. list-table:: Clock regions (SS), measured on the routed layout
   :header-rows: 1

   * - region
     - target latency
     - target skew
     - measured latency
     - measured skew
   * - splitter
     - at most 595 ps
     - 100 ps over all ``clk_core`` sinks
     - not yet measured
     - not yet measured
   * - picker and ``rdc_slots``
     - at most 595 ps
     - 100 ps over all ``clk_core`` sinks
     - not yet measured
     - not yet measured
   * - bank pair 0 to 3, each
     - at most 595 ps
     - 100 ps over all ``clk_core`` sinks
     - not yet measured
     - not yet measured
   * - partition core side 0 to 3, each
     - at most 595 ps
     - 100 ps over all ``clk_core`` sinks
     - not yet measured
     - not yet measured
   * - ungated branch
     - at most 595 ps
     - 100 ps over all ``clk_core`` sinks
     - not yet measured
     - not yet measured
   * - ``clk_ch0`` to ``clk_ch3``, each
     - at most 350 ps
     - 80 ps
     - not yet measured
     - not yet measured

Outline and pins
----------------

The die is 618.35 x 271.08 um (167,622 um2, 2.28:1), set from the areas of
the first full pass at 54% utilization of its 614.0 x 266.8 um core.
Each partition is 145.7 x 122.0 um.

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

The block's supply is reached on its M8 and M9 mesh.
Its static IR drop is analysed with bump sites on a 40 um pitch and held
to 3% per rail from the bumps to any cell, the block's whole share.
The chip must feed the mesh at that pitch or denser.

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
