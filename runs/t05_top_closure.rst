T04 and T05: the top on the K01 partition
=========================================

T04 was a trial of the top's own fixes to global route, on A01's partition views.
T05 is the top from synthesis to GDS on the views of K01 with every fix below.

Fixes
-----

Register names of the channel reset synchronizer
  Synthesis read the 4-bit by 3-stage array of ``u_clocks.u_channel_reset`` as one memory, which
  ``synth`` widened to a single 12-bit word, so the flops were named ``stage[0][0..11]`` while
  the rtl check reads the RTL as ``stage[k][bit]``.
  The top's synthesis now maps memories to registers word by word before ``synth`` runs.
  The register names then follow the array's words, and the other synchronizers lose the extra
  index (``u_core_reset.stage[0]`` to ``stage[2]``).

Outline
  The first routed top held 52% more cell area than its scan netlist, against the 15% that the
  outline allowed, and came out at 54.96%.
  The outline now carries 60%: die 624.78 x 274.32 um (171,390 um2, 2.28:1, against the goal of
  173,500 um2), core 620.5 x 270.0 um.

Port buffers
  ``buffer_ports`` places each buffer by the port's loads, up to 170 um from the pin
  (``scan_in[1]``), and repair then split the long port net.
  Each buffer is now moved to its pin before legalization.

Tie cells
  One tie-low cell drove every constant load across the die, with 1.445 ns of slew.
  After the chains are stitched, ``repair_tie_fanout`` gives each remaining constant load its own
  tie cell (46 tie-low and 2 tie-high in T05).
  Run at placement, ahead of stitching, it first gave every scan input its own tie cell (7,153),
  which the stitch then removed again, so it runs after stitching.

Partition clock pins
  The last repeater of each partition branch stood up to half a spacing (30 um) from the pin,
  which reached the pin with 44 to 116 ps of slew at SS.
  A repeater now stands beside each pin.

Supply grid
  See the grid changes in the commit that made them: 2 um M8 and M9 straps at an 8 um pitch,
  core M5 at 5.4 um, an extra M6 pair in the top rows and a grid of its own over the tag memory.
  On A01's layout the drop went from 8.14% to 1.34% (VDD) and from 6.73% to 1.36% (VSS).
  The drop map of A02 showed three causes: one source point a bump 12.6 um from the nearest M8
  crossing (about 21 mV), the tag memory reaching M6 through six two-cut V5 arrays (11 mV), and
  the top 6.5 um of rows, which hold the clk_core root and its gates, without M6 or M7 (17 mV).
  The analysis feeds the mesh at the bumps only.
  Bump sites stand on a 40 um grid with VDD and VSS in a checkerboard, and each bump lands on a
  16 um pad whose vias join the M9 straps of its own rail beneath it.
  At the 8 um strap pitch every pad covers two such straps, so each is fed along the pad's length
  at points one strap width apart.

Hold at global route
  T04 left 65 hold endpoints at SS after global route, worst -81 ps, partition 2's
  ``fill_data`` into crossbar write-data flops whose clock arrives at 735 ps.
  Hold repair at global route, switched off since T01, runs again.

What was tried and not kept
---------------------------

T04 also ordered each chain's leaf groups by clock arrival.
It changed the hold buffers after the tree from A01's 5,953 to 5,805, since most of them serve
the SRAM inputs (see the design review), while the partition's run K03 lost its setup with the
same ordering, so it was taken out.

How T05 ran
-----------

The top was built from synthesis on the views of K01 (the partition before its ECO) and routed
with 0 router violations in 54 minutes; global route had no overflow (11.5% usage).
Its stages ran in a build folder that also held the partition, and the top's final database and
GDS were made by the same scripts as the flow's final stage, by hand, since the flow's final stage
now reads the top's ECO database, which T05 did not have when it was signed off.
The sign-off command ran on it with the GDS, LEF and views of K01E.
The machine's out-of-memory killer ended that run after its first 18 checks, while the top's ECO
stage ran beside it; the remaining checks then ran on their own (``--only``), and drc did not run.
Of those, ir, lvs, routing, sdc, constrained, exceptions and mutants pass, clocks fails on clock
slew and one port register's skew, and levels waits on the partition.

Results
-------

.. list-table:: rdc_top, sign-off command at SS unless noted (ps)
   :header-rows: 1

   * - figure
     - A01 / A02
     - T05
   * - setup, func
     - -6.9 (2 endpoints)
     - -8.2 (2 endpoints, ``u_chan0/issue_ready`` into a regional gate's enable); output
       ``scan_out[5]`` -3.8
   * - hold at FF, func and shift
     - -49.2 (144)
     - -12.8 (21, crossbar write data into bank 6 and 7 write-data pins)
   * - hold at SS / TT
     - -31.3 (17) / -41.8 (23)
     - met / -0.7 (1 scan link)
   * - shift output hold at FF
     - -7.3 (32)
     - met
   * - data slew at SS
     - 329 pins, worst 1.445 ns
     - 121 pins, worst 541
   * - clock slew at TT
     - 107.1 on 10 pins
     - 145.7 on 13 crossbar write-data flop clock pins
   * - static IR drop
     - 8.14% VDD, 6.73% VSS
     - 1.67% (11.67 mV)
   * - rtl check
     - 5 registers unmatched
     - pass
   * - utilization (own check)
     - 54.96%
     - 53.87%
   * - port buffers farther than 6.24 um (own check)
     - 89, worst 170 um
     - 21, worst 8.70 um
   * - clk_chN insertion at SS (own check)
     - 376 to 586, skew 209
     - 355.0 to 429.6, skew 74.6
   * - clk_core insertion at SS (own check)
     - 528 to 656, skew 127
     - 546.5 to 674.3, skew 127.8
   * - SLVT share
     - 0%
     - 0.5%
   * - scan shift, 28 chains, 73,063 flops
     - pass
     - pass

In clk_core the inner partitions' pins are reached at about 340 ps and the outer ones' at about
385 ps, against the budget split's 305 ps, and the partitions' own trees add 223 to 289 ps.
The trunk's length from the gate cluster in the north centre to the partition pins along the
south edge sets this figure, so the budget needs a shorter trunk, with the partition gates
moved towards their partitions, or a faster partition tree.
In clk_chN the top's port buffer, scan mux and pin buffer take 85 ps, against the 60 ps of the
split, and the partition's own tree 269.8 to 344.4 ps against 290.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists of T05 and K01E passes in shift at every corner and
fails in func.
The views and flat timing agree on the top's own paths, but not on one boundary path::

   step   mode   corner check  clock      flat WNS  views WNS
   flat   func   SS     setup  clk_core     -110.2       -8.2
   flat   func   FF     hold   clk_core      -12.8      -12.8

The -110.2 ps path runs from the ``scan_in[6]`` port into partition 1's first chain flop.
The partition's chain reorder connects each chain head straight to the ``scan_in`` port's net,
and the port buffer, left without a load, is removed, so an unbuffered net of up to 150 um with
three hold buffers follows the pin (547 ps from the top's last buffer to the first hold buffer).
The partition's view shows only the pin's load, so neither the top's repair nor the view sees it.
The chain reorder must start each chain at its port buffer's output, as the top's reorder does.
Flat timing also shows the partitions' own misses (clk_ch setup -22.9 ps, hold -2.4 ps at FF).

ECO on T05
----------

The post-route ECO stage ran on T05's routed database after the sign-off runs (one session at
four threads, 90 minutes, 0 router violations at the end).
Its own report, from the same extraction as sign-off's (setup at TT and FF reads short in a
session with several corners, since the virtual clocks then take the slow corner's latency)::

   stage   corner   setup ps  failing    hold ps  failing  slew pins   cap pins
   before  ss           -8.2        4        9.0        0        121          0
   before  ff          -24.0      158      -12.8       21         83          0
   after   ss          -40.4       52        1.7        0         31          0
   after   ff          -87.0      206        4.2        0         99          0

Hold is met at every corner and the slew pins at SS fall from 121 to 31, but setup at SS goes
from -8.2 to -40.4 ps on 52 endpoints after the full reroute, which no repair follows.
Its database was not signed off.
The stage needs a setup repair on the rerouted database, or a reroute of the changed nets only,
before the top's final database is taken from it.
