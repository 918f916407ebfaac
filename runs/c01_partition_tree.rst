C01 and R01: the partition's scan chains, clock tree and global route
=====================================================================

``rdc_chan`` was stitched into six chains, given its clock trees and globally routed
(``make grt-rdc_chan``), as a first look past placement.
Detailed routing was not started, because timing is not met at global route.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - clk_core
     - 1,895
   * - 1 to 5
     - clk_ch
     - 2,919 each

Every chain has an odd length of SDFHx1 flops, which have only QN, so each ``scan_out`` is the
inverse of the bit shifted in.
The 29 synchronizer first stages each sit right ahead of their own second stage.

The first tree needed 13,185 hold buffers on the shift paths and still failed hold, because
neighbours in a chain sat under different leaf clock nets.
The chains were then reordered inside each chain by leaf clock net, keeping placement order
within a leaf, before the timer runs; hold repair then needed 3,532 buffers.

.. list-table:: Timing (ps, WNS with TNS and failing endpoints)
   :header-rows: 1

   * - check
     - C01, after the tree
     - R01, after global route
   * - setup SS, clk_ch
     - +4.5
     - -6.7 / -7.6 (2)
   * - setup SS, clk_core
     - -52.4 / -73.8 (3)
     - -75.0 / -88.7 (3)
   * - hold SS, clk_ch and clk_core
     - +24.2, +30.4
     - -59.9 (48), -17.0 (2)
   * - hold FF, clk_ch and clk_core
     - +5.5, +6.2
     - -77.2 (267), -36.5 (111)
   * - clk_core latency at register clock pins, SS
     - 288 to 312, spread 23
     - 300 to 385, spread 85
   * - clk_ch latency at register clock pins, SS
     - 278 to 319, spread 41
     - 291 to 414, spread 122
   * - utilization
     - 63.7%
     - 64.5%

Global route has no overflow (M2 51.5%, M3 47.5%, M4 52.4%, M5 20.7% of the derated resources).
The tree's non-default rules were removed, because the router stopped with GRT-0183 on the
fragment store's gated clock nets.

The worst setup path is ``fill_ready`` into the enable of the clock gate of ``u_done.take``:
the gate's clock arrives about 170 ps early, so a port with a 750 ps budget cannot reach it.
That also breaks the plan's rule that ``fill_ready`` reaches only flops, and needs an RTL change
(register the term, or keep that register out of clock gating).
The clk_ch spread of 122 ps after global route is over the 80 ps skew target, and its cause is not
found yet.
Utilization after the tree is 64.5% against the planned 58%, so the partition outline is sized
too small for the tree and hold buffers.
Shift-mode timing and a scan shift simulation were not run.
