T07 and T08: the top on the current partition, and its clk_core trunk
=====================================================================

T05, the last routed top, was built on K01E.
T07 and T08 rebuilt the top from synthesis on this pass's partition: floorplan to detailed
route on views written from K05's routed database, and the post-route ECO on the views of
K07E2, the signed-off partition.
K05 and K07E2 share the outline, the pins and the supply straps, and their clk_core trees
differ by a few picoseconds at the pin (K05 243.0 to 269.9 ps at the tree stage, K07E2 244.7
to 295.1 ps routed).

Where the partition branches' latency goes
------------------------------------------

T07, with T05's tree settings, balanced every clk_core sink to about 580 ps at SS (placement's
estimate, wire on M5), and partition 3's branch came out latest at 612.8 ps, its partition's
own insertion included.
Walking the unbalanced tree from the pin back to the port gives the split at SS::

      65.2  u_clocks.u_core_mux.u_mux/Y           scan mux, under the clk_core pin
      95.7  clk_core_root/Y                       BUFx16f
     138.2  u_clocks.g_part_gate[3] ... /GCLK     ICGx1, the regional gate
     398.8  clk_part_3_repeater_6/Y               seven BUFx12f at 60 um, 414 um of branch
     400.7  u_chan3/clk_core

The branch takes 263 ps over 414 um, about 0.64 ps/um, where a repeater's own delay is 25 to
30 ps: the wire dominates.
Two trials at the tree stage changed only the cells: regional gates as ICGx5 with BUFx16f
repeaters every 90 um, or with BUFx24 every 120 um.
Each moved partition 3's pin by less than 10 ps at the estimate, so the repeaters were left as
they are.
T08 keeps the ICGx5 gates and takes the clock nets to M6 and M7, whose resistance (about
12 ohm/um) is about 60% of M4's and M5's, with the tree estimated on M6.
T07 was stopped in its global route stage, whose hold repair had run over an hour.

T08 at each stage
-----------------

.. list-table:: clk_core at SS
   :header-rows: 1

   * - stage
     - sinks (ps)
     - partition branches (ps, pin plus the partition's mean)
     - setup (ps)
     - hold (ps)
   * - tree, estimate on M6
     - 565.3 to 599.5
     - 565.3 to 583.9
     -
     -
   * - global route
     - 567.0 to 676.2
     - 567.0 to 599.7
     - -38.7
     - -20.8
   * - detailed route, flow's extraction
     - 559.2 to 662.1 (own check, every partition register included), skew 102.9
     - pins at 326 to 330 ps (partitions 1, 2) and 363 to 367 ps (0, 3)
     - -36.6 on 52 endpoints (``rsp_ready`` into the response register)
     - -14.4 on 2 (FF: -22.3 on 3)

At global route the bank pair branches 0 and 3 came out 60 to 70 ps later than their estimate
(608.5 to 676.2 ps), and the partition branches within 30 ps of theirs.
Global route had no overflow, and the routing stage (hold repair, then detailed routing) took
61 minutes on four threads and ended with 0 violations.

The own clock tree check on T08's routed database reads, at SS:

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - min (ps)
     - max (ps)
     - skew (ps)
   * - bank pair 0
     - 530
     - 587.1
     - 651.0
     - 63.9
   * - bank pair 1
     - 530
     - 562.5
     - 606.5
     - 44.0
   * - bank pair 2
     - 530
     - 559.2
     - 578.9
     - 19.7
   * - bank pair 3
     - 530
     - 582.5
     - 643.7
     - 61.3
   * - partition 0
     - 1,895
     - 611.7
     - 662.1
     - 50.4
   * - partition 1
     - 1,895
     - 570.9
     - 621.3
     - 50.4
   * - partition 2
     - 1,895
     - 575.0
     - 625.4
     - 50.4
   * - partition 3
     - 1,895
     - 607.8
     - 658.2
     - 50.4
   * - picker
     - 3,800
     - 561.4
     - 586.9
     - 25.6
   * - splitter
     - 483
     - 564.9
     - 619.1
     - 54.1
   * - ungated
     - 76
     - 560.9
     - 570.2
     - 9.4

clk_core spans 559.2 to 662.1 ps (skew 102.9 ps) against 595 and 100, where T05 on M4 to M7
spanned 546.5 to 674.3 ps (127.8 ps).
clk_chN spans 358.5 to 436.4 ps against 350: the top's port buffer, scan mux and pin buffer take
86 ps, and the partition's own tree 272.2 to 350.1 ps.

For every partition register to land by 595 ps, with the partition's own spread of 50 ps and
its earliest register 245 ps after its pin, each partition pin must be reached by about 300 ps,
where T08 reaches the outer ones at about 367 ps.
The partition's own clk_core tree, 245 to 295 ps from its pin through four to five buffer levels,
is the other half of the figure.
For clk_chN the partition's tree would have to end by 264 ps.
Neither is met by cell or layer choices on the present structure.

T08E: the first ECO stage, and sign-off in part
-----------------------------------------------

The first ECO stage ran on K07E2's views (flow's extraction, SS setup only, since this session
counts the channels' virtual clocks at the slow corner's latency)::

   stage   corner   setup ps  failing    hold ps  failing  slew pins
   before  ss          -31.4       59       -9.5        3         88
   after   ss          -67.6      237       14.9        0         70
   after   ff          -58.6      305       -5.3        4        104

It split 6 slow clock leaves and changed 2,652 nets.
Setup at SS fell from -31.4 to -67.6 ps, all on ``rsp_ready`` into the response register:
the port's budget counts from a register whose late arrival is 624.6 ps, the picker's registers
clock at 527.6 ps early, and the enable reaches its 512 loads through a BUFx4 driving 27 loads
(127 ps) and a BUFx3 driving 52 (99 ps), nets that the full reroute lengthened.
The second stage was running when this pass closed.

T08E was handed to ``signoff run signoff/rdc_top.toml --only
parasitics,slack,clocks,electrical,corners,ir,levels,power`` with K07E2's GDS and views::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        setup/func/SS: -72.5 ps, rsp_ready to u_pick.rsp_q[326]_reg/D; 239 endpoints
                      hold/func/FF and hold/shift/FF: -5.3 ps, u_xbar.wr_data[1417] to [1622] (SI); 4 endpoints
   PASS  power        9 of 9 items passed
   FAIL  clocks       slew/func/TT: 69.8 ps (at most 60), u_split.next_oh[6]_reg/CLK; 2 of 7103 pins
   PASS  ir           2 of 2 items passed
   open  electrical   slew/func/SS: 70 pins over; worst u_regs.read_phase_reg/SE 353.8 ps
   FAIL  levels       nothing fails under the pending row rdc_top:levels: remove the row

The hierarchy check (``levels``) passes on the signed-off partition, the output setup miss of
T05 and its port skew miss at FF are gone, and static IR drop is 1.72% (12.0 mV) against 2.5%.
Power over the workload is 146.7 mW, 127.0 mW of it in the nine SRAMs' models.
drc, lvs, routing and the other groups were not run on T08E.

Own checks on T08E:

- ``make check-layout-rdc_top``: utilization 53.93% (pass), channels 9.97 to 10.02 um (pass),
  the 4 constant ``chN_cmd_data[47]`` outputs without a port buffer and 19 port buffers farther
  than 6.24 um from their pin, worst 8.84 um (fail, as in T05).
- ``make check-vt-share-rdc_top``: SLVT 0.8% (pass).
- ``make check-clock-tree-rdc_top``: fails at SS (clk_core 557.1 to 658.1 ps, skew 101.0 ps;
  clk_chN 359.6 to 438.3 ps), passes at TT (clk_core 408.8 to 497.9 ps, skew 89.1 ps) and FF.
  Each region's figures are in the integration notes, section Views.
- ``make flat-timing`` on T08E with K07E2: shift passes at every corner, func passes at TT and
  fails at SS and FF. The views and flat timing agree within 6.6 ps on clk_core setup
  (-65.9 ps flat, -72.5 ps on the views) and exactly on hold at FF (-5.3 ps), and flat timing
  finds no miss inside the partitions. One boundary path disagrees: ``scan_in[6]`` into
  partition 1's first chain flop reads -46.0 ps flat and +116.7 ps on the views. Flat timing
  gives 462 ps from the top's repeater (``wire8137``, a BUFx12f on 52.9 fF) through the first
  cell inside the partition, a BUFx2 hold buffer (``hold7448``) that the partition's repair put
  ahead of its ``scan_in[0]`` port buffer. This was not traced further in this pass.

T08E2: the second ECO stage
---------------------------

The second stage repaired what the first left, on its extracted wires, and routed every net
again (flow's extraction; setup at TT and FF counts the channels' virtual clocks at the slow
corner's latency in this session, so only SS setup is read from it)::

   stage   corner   setup ps  failing    hold ps  failing  slew pins
   before  ss          -67.6      237       14.9        0         70
   after   ss           -2.4        1       17.8        0          1
   after   tt            6.0        0       18.2        0          0
   after   ff          -27.3      121       10.0        0         19

``signoff run signoff/rdc_top.toml --only parasitics,slack,clocks,electrical,corners,ir,levels,power``
on T08E2::

   FAIL  slack        setup/func/SS: -2.4 ps, u_chan0/issue_ready to _35987_/ENA; 1 of 17293 endpoints
                      pending/hold/*: nothing fails under the pending row: remove the row
   OPEN  clocks       slew/func/TT: 69.4 ps (at most 60), u_split.next_oh[6]_reg/CLK; 2 of 7103 pins
   OPEN  electrical   slew/func/SS: 1 pin over (329.7 ps); slew/func/FF: 19 pins over (333.2 ps)
   PASS  parasitics, corners, power

Hold now passes at every corner in both modes, and the pending row for it is removed.
The one setup miss is the regional gate enable from partition 0's ``issue_ready``, the path
that T05 missed by 8.2 ps.
The ``rsp_ready`` paths that the first stage left at -72.5 ps meet at SS.

Own checks on T08E2: utilization 53.94% and SLVT 1.1% pass; the port buffer items fail as on
T08E; the clock tree check reads clk_core 558.3 to 660.6 ps at SS with 102.2 ps of skew and
passes at TT and FF.
``make flat-timing`` on T08E2 with K07E2 passes shift at every corner and func at TT and FF
(hold +6.1 ps at FF), and fails func at SS on one path only: ``scan_in[6]`` into partition 1's
first chain flop, -49.1 ps flat against +113.2 ps on the views, the boundary path described
above. The regional gate enable that the views miss by 2.4 ps reads +0.1 ps flat.

A full ``signoff run signoff/rdc_top.toml --record`` on T08E2 was ended by the kernel's
out-of-memory killer 21 minutes in (its Python process held 13.3 GB), while its drc and ir
steps ran beside three flat-timing sessions and a partition sign-off.
Before that it had passed size, structure, placement, equiv, bench, design, coverage, rtl, grid,
crossings, gatesim, parasitics, corners, power, macros and mutants, with slack and electrical as
in the partial run above.
drc, lvs, routing, clocks, sdc, constrained and exceptions have no verdict from it, and
``runs/signoff.csv`` keeps no figure of the top from this pass.
A run of lvs and routing alone (``--only routing,lvs``) then passed both (7 of 7 and 5 of 5
items); drc, sdc, constrained and exceptions have not been judged on T08E2.
