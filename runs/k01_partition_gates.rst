K01 to K03 and D01: the fragment store's clock gates
====================================================

In A01 each store entry half had one clock gate whose 128 registers spread over the partition,
because every bit of an entry sits by the read mux of that bit.
The tree builder hung up to 16 leaf buffers on one unbuffered net from each gate, which gave
clk_ch 296 to 505 ps of insertion and 209 ps of skew, and through that skew most of the
partition's hold, slew and clock slew misses.
K01 to K03 each rebuilt the partition from its placed scan netlist (``scan.odb`` of A01, which
they share) with a change to the tree.

K01: a gate copy in every region
--------------------------------

``flow/gate_split.tcl`` runs ahead of the tree.
A gate whose registers fall in more than one 36 x 30 um region of the core gets a copy in each
such region, placed at the centre of its registers and driven by the same clock, enable and test
enable.
A region with fewer than six of its registers joins the nearest larger group.
The copies and the gates are ICGx3::

   gate split: 121 of 268 clock gates split, 635 copies added

The enables now fan out to up to ten copies, which repair buffers like any other net.
The tree builder balances the 903 gates' clock pins with the ungated registers, and each copy's
registers get a subtree of two levels.

K02: copies that drive their registers
--------------------------------------

K02 left every gate of at most 24 registers without a tree of its own (ICGx3 up to 12
registers, ICGx5 above) and built the tree on the other clock nets by ``-clk_nets``.
With placement's estimate this took 50 ps off the insertion and 22 ps off the enable paths'
skew, but at global route the unbuffered gated nets ran slow and clk_ch spread over 332 ps
(179 to 511 ps over both corners).
Hold repair then found 13,337 endpoints, worst -149 ps, on the store registers, and the run was
stopped.
The option was taken out of the flow.

K03: chains ordered by clock arrival
------------------------------------

K03 ordered each chain's leaf groups from the latest mean clock arrival to the earliest, so that
no hop between leaves would launch before it captures.
After the tree it took 1,227 hold buffers against K01's 2,225, but consecutive leaves were no
longer neighbours, and at global route setup was -154 ps and hold -185 ps before repair (K01:
-54 and -26 ps).
It was stopped, and the chains keep their stitched order by location, grouped by leaf.

D01: an even placement
----------------------

D01 placed the partition at a target density of 0.56 instead of 0.66 (global placement only).
Total wire length grew by 9.4% and the span of an entry gate's registers by 4%, so the density
stays (see the design review).

ECO
---

K01E is the post-route ECO stage (``flow/eco.tcl``) on K01's routed partition, with a full
detailed route from the guides (0 router violations).
Its own report, from the same extraction as sign-off's::

   stage   corner   setup ps  failing    hold ps  failing  slew pins   cap pins
   before  ss          -23.3       13       17.0        0         11          0
   before  ff          100.8        0       -8.0       12          0          0
   after   ss          -22.8       10       19.5        0          0          0
   after   ff          104.5        0       -2.4        1          0          0

Setup repair did not reach the store gates' enables.
The worst path runs from ``u_cmd.cmd_data[43]`` through the tag decode and four wire buffers
(120 ps) to the enable of a gate copy 100 um away, and the copy's clock pin sees the edge 124 ps
before the command register does.
A second ECO pass with a hold margin of 25 ps instead of 15 ps found 15,584 scan inputs under
that margin and grew the area by 11% in hold cells, so it was stopped and the margin kept.

Results
-------

K01 and K01E went through the full sign-off command.

.. list-table:: rdc_chan, sign-off command at SS unless noted (ps)
   :header-rows: 1

   * - figure
     - A01
     - K01
     - K01E
   * - setup, func
     - -75.6 (4 endpoints)
     - -23.3 (13)
     - -22.8 (10)
   * - hold at FF, func and shift
     - -64.7 (396 endpoints)
     - -8.0 (14)
     - -2.4 (1 scan link)
   * - hold at SS
     - -34.0 (23)
     - met
     - met
   * - clk_ch insertion, skew (own check)
     - 296 to 505, 209
     - 269.6 to 342.8, 73.3
     -
   * - clk_core insertion, skew (own check)
     - 253 to 306, 53
     - 223.7 to 291.5, 67.8
     -
   * - clock slew, worst
     - 69.7 at TT (over)
     - 34.4
     - 34.2
   * - data slew at SS
     - 46 pins, worst 573
     - 11 scan-in pins, worst 463
     - met
   * - utilization (own check)
     - 57.5%
     - 58.14%
     - 58.61% (over)
   * - static IR drop
     - 0.27%
     -
     - 0.31%
   * - power over the workload
     - 13.07 mW
     -
     - 16.29 mW

In K01E every check of the sign-off command passes except slack (OPEN, on its pending rows) and
record, whose figures changed from A01's until the run is recorded.
The power rose by 3.2 mW, most of it in the clock tree (clock power 7.5 mW) that the gate copies
and their subtrees added.
The partition's own clock tree check passes at SS, TT and FF on K01.
