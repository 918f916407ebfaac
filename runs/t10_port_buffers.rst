T10: port buffers by their pins, and the first make from an empty build
=======================================================================

T09 passed sign-off, but the top's layout check found 16 port buffers farther from their pins
than the south strip's depth of 6.24 um, the distance that the check allows any port (worst
7.13 um, ``rsp_data[253]``). T10 is T09 with the third ECO stage changed to place those
buffers itself. This record also gives the first ``make signoff`` from an empty build.

Cause
-----

Read on T09's final database (``build/rdc_top/final.odb``) with a timer-free odb session:

- All 16 far buffers, and the clk_core port buffer (6.07 um), belong to ports on the north edge
  between x = 308.9 and 312.7 um, by the clk_core pin at x = 312.2 um.
- The host pins crowd there: 186 of them stand within the 24 um of edge between x = 300 and
  324 um (``clk_core``, ``rst_core_n``, most of ``req_tag`` and 160 bits of ``rsp_data``).
- The rows beneath hold, besides 77 port buffers, the clk_core root, 19 BUFx16f and 20 BUFx12f
  of the trunk, the ten regional gates (ICGx5), the scan mux, and 131 of the trunk's balancing
  delay buffers (``clk_balance_*``, BUFx4f). Within 6.24 um of these pins every row is full,
  apart from fillers and decaps.
- The stage moved each far buffer to its pin and left the rest to legalisation, which put it on
  the nearest free site of a full region, up to 7.13 um away.

Fix
---

``flow/top_eco3.tcl`` now chooses each far buffer's site (one farther than 5.5 um from its
pin) before the stage's repair, in this order: the nearest free site within 5.5 um; the nearest
site there that only movable cells hold; then the same two within 6.2 um. Movable cells are
combinational cells off the clock network and the trunk's balancing delay buffers. Registers,
clock gates, the rest of the tree and every port's own cells stay. The cells pushed aside move
3 um inward and are legalised with the stage's other changes. The buffers stay locked, and
repair leaves them untouched, until legalisation is done.

A dry run of the choice on T09's eco2 database, with only the moved cells legalised, showed:

- clock cells kept fixed: 12 of 46 far buffers found no site within 5.5 um, and 10 none within
  6.2 um;
- balancing delay buffers movable as well: all 46 were placed, the farthest at 5.90 um.

Run T10
-------

``make final-rdc_top`` in a copy of T09's build (K07E2's partition, T09's stages up to eco2)
ran the changed stage, final and GDS. The flow used 8 threads, as it pins for the top's ECO
stages. The stage placed 46 far port buffers and pushed 30 cells aside. Compared with the eco2
database, 28 balancing delay buffers moved by up to 3.73 um and one inverter by 2.97 um.

The flow's own report after the stage:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - slew pins
   * - SS
     - +10.5
     - +12.3
     - 1
   * - TT
     - +50.2
     - +12.6
     - 1
   * - FF
     - +10.0
     - +8.0
     - 1

``make check-layout-rdc_top`` on T10 passes all five checks. Every port has a buffer, and the
farthest stands 6.09 um from its pin (``rsp_data[267]``), against 6.24 um. T09 had 16 beyond,
and T08E2 19.

Sign-off of T10
---------------

From this repository's root, with ``build`` holding T10 and K07E2:

- ``signoff run signoff/rdc_chan.toml`` on K07E2 gives SIGNOFF PASS (28 checks; its recorded
  figures compared, 22 of 22). It was run again in T10's build because the top's ``levels``
  check needs a passing run of the partition's own on the GDS at hand: the first record run of
  T10, before it, failed ``levels`` alone, and counted the top at 84.4 mW, without the
  partitions.
- ``signoff run signoff/rdc_top.toml --record`` gives SIGNOFF PASS with 29 checks, lock, drc,
  lvs, mutants and levels included, and wrote T10's figures to ``runs/signoff.csv``.
- ``signoff run signoff/rdc_top.toml --release`` (into its own folder) gives the verdict stated
  in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - T09
     - T10
   * - setup at SS (ps)
     - +10.5
     - +10.5
   * - hold at FF (ps)
     - +6.5
     - +8.0
   * - clock slew at TT (ps)
     - 47.6
     - 47.6
   * - worst data slew (ps)
     - under 320
     - 305.6 at SS (``place9305/A``)
   * - static IR drop
     - 1.74%
     - 1.70% (11.9 mV, VSS; VDD 1.55%)
   * - power over the workload (mW)
     - 146.7
     - 146.7
   * - wire length (um)
     - 1,023,630
     - 1,023,610

The power figure's parts were read from T10's report: 127.0 mW in the command's macro group and
19.7 mW in the top's own standard cells. The instance list gives the nine SRAMs 22.7 mW, and
each partition counts with the 15.58 mW of its own run. These do not add up to the macro group,
and 42.0 mW of it was not traced. The records before this one called the 127.0 mW the SRAMs'.

Own checks of T10
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - T10
   * - ``make check-layout-rdc_top``
     - passes: utilization 53.93%, channels 9.97 to 10.02 um, every port buffered, the farthest
       buffer 6.09 um from its pin
   * - ``make check-vt-share-rdc_top``
     - passes, 0.7% SLVT
   * - ``make sim-scan-rdc_top``
     - passes: 28 chains, 73,063 flops, 2,983 shift cycles on the routed netlist
   * - ``make flat-timing``
     - passes in both modes at SS, TT and FF: setup +7.9 ps at SS (clk_core), hold +5.7 ps at
       FF (clk_core); T09 +13.5 and +4.9
   * - ``make check-clock-tree-rdc_top``
     - fails at SS: clk_core 565.6 to 678.5 ps, skew 112.9 ps (T09 564.2 to 677.9, 113.7);
       clk_chN 359.5 to 437.8 ps; TT and FF pass

The clk_core regions arrive up to 4.4 ps later at SS than on T09, and partition 3's are
unchanged (table in the integration notes). Between the two runs, the only change to the tree
is that T10's stage moved 28 of the balancing delay buffers. This trade is listed as a weakness
in the design review.

Hand-off of T10
---------------

``make handoff HANDOFF_RUN=T10`` built 27 files (1.1 GB) at commit ``af462e5`` and read them
back in 7 minutes. Every worst slack of the readback equals sign-off's (0.0 ps apart in all 24
level, mode, corner and check rows). The owner's reading passed at SS, TT and FF, and
``make handoff-damaged`` failed on all three damaged copies, as it must. In ps:

::

   level     mode   corner check   readback  sign-off difference
   rdc_chan  func   SS     setup        1.4       1.4        0.0
   rdc_chan  func   FF     hold         5.6       5.6        0.0
   rdc_top   func   SS     setup       10.5      10.5        0.0
   rdc_top   func   FF     hold         8.0       8.0        0.0
   rdc_top   shift  FF     hold         8.0       8.0        0.0

N01: make signoff from an empty build
-------------------------------------

``SIGNOFF_RECORD=1 make signoff`` was started at 18:46 on a clean clone at commit ``9e19c2c``,
with an empty build folder. Before the top's make began, the clone was moved on to
``8c3cd2b``; the two commits differ only in ``flow/top_eco3.tcl``.

- The partition lane finished in 82 minutes, and its sign-off run took 631 s and gave SIGNOFF
  PASS. Netlist, ``grt``, ``route``, ``place``, ``cts``, ``eco``, ``eco2`` and ``final``
  databases, final netlist and the seven view files are identical to K07E2's (checksums). The
  SPEF and GDS differ only in their date records: the GDS in its one BGNLIB and 128 BGNSTR
  records, read record by record.
- The partition's own checks in N01: the clock tree check fails with clk_ch 272.2 to 350.1 ps
  at SS, as on K07E2. The SLVT share, layout, scan shift and reset checks pass, and so do the
  damaged-input runs of the clock tree, SLVT, scan and reset checks.
- The top's ``synth.v``, ``floorplan``, ``pdn`` and ``place`` databases are identical to T09's.
  The clock tree stage's log matches T09's line for line up to the mirroring after the last
  legalisation. There it mirrored 17,923 instances where T09 had mirrored 17,925, from the same
  wire length (832,245.2 um). From that stage on, N01 builds a top of its own. Its detailed
  route left setup at -28.2 ps at SS on 1 endpoint and 177 slew pins; T09 had -27.1 ps on 6
  and 122.

Worst paths of T10
------------------

From sign-off's reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
shortened. Times in ns.

Setup at SS, +10.5 ps: partition 0's scan output through four repeaters of the south strip to
its port, against the channel's output budget.

::

   Startpoint: u_chan0 (clocked by clk_ch0)   Endpoint: scan_out[4] (output port, clk_ch0_phy)
     0.0952 ^ u_chan0/clk_ch (rdc_chan)
     0.6357 v u_chan0/scan_out[4] (rdc_chan)
     0.6993 v place11085/Y (BUFx3_ASAP7_75t_L)
     0.8265 v place11084/Y (BUFx4f_ASAP7_75t_SL)
     0.9136 v place11083/Y (BUFx3_ASAP7_75t_L)
     1.0066 v wire8067/Y (BUFx16f_ASAP7_75t_R)
     1.0646 v output12524/Y (BUFx4f_ASAP7_75t_L)
     1.0653   data arrival time
     1.0758   data required time (0.9376 edge + 0.3661 clock - 0.0280 uncertainty - 0.2000 output delay)
     0.0105   slack (MET)

Hold at FF, +8.0 ps: a scan link from the slot table into a crossbar write-data register, through
the buffer that the third ECO stage split off.

::

   Startpoint: u_slots.free_q[122]_reg (clk_core)   Endpoint: u_xbar.wr_data[1149]_reg (clk_core)
     0.3201 ^ u_slots.free_q[122]_reg/CLK (SDFHx1_ASAP7_75t_L)
     0.3577 v u_slots.free_q[122]_reg/QN (SDFHx1_ASAP7_75t_L)
     0.3748 v eco3_12427021/Y (BUFx12f_ASAP7_75t_L)
     0.3810 v u_xbar.wr_data[1149]_reg/SI (SDFHx1_ASAP7_75t_L)
     0.0080   slack (MET)
- The top's make took 3 h 18 min. The flow's reports at SS, TT and FF:

  .. list-table::
     :header-rows: 1

     * - stage
       - setup (ps)
       - hold (ps)
       - slew pins
     * - after eco
       - +20.8, +8.8, -26.9 (36, ``rsp_ready`` into the response register)
       - +5.1, -3.1, -10.8
       - 143, 163, 213
     * - after eco2
       - +26.6, +41.1, -1.8 (5)
       - +17.2, +20.7, +2.0
       - 200, 198, 248
     * - after eco3
       - +17.4, +50.7, +9.0
       - +17.7, +18.7, +10.8
       - 1, 1, 1

- The top's sign-off gives SIGNOFF FAIL on one check, ``clocks``: 3 of 7,103 register clock pins
  over 60 ps at TT, the worst ``u_split.iv_addr[126]_reg/CLK`` at 63.49 ps. The other checks
  pass, drc, lvs and levels among them: setup +17.4 ps, hold +10.8 ps, IR 1.71%, 146.5 mW.
  The third ECO stage had read ``iv_addr[117]`` and ``[126]`` at 58.3 ps at SS with no nearer
  leaf, and left them, below its buffering threshold of 60 ps. T09's stage had read the same
  registers at 66 to 70 ps and buffered them. Commit ``3d6f323`` now buffers every such pin
  over 55 ps. T10's stage met no register pin between 55 and 60 ps, so the change leaves its
  decisions as they were. N01's top has not been built again with it.
- Own checks of N01's top: layout passes (worst port buffer 6.09 um), SLVT share 0.8% passes,
  and the damaged layout input fails, as it must. The clock tree check fails at SS: clk_core
  565.0 to 665.0 ps, skew 100.1 ps, its latest sinks the splitter's; clk_chN 359.5 to 437.8 ps.
  ``make sim-scan-rdc_top`` on its routed netlist passes (28 chains, 73,063 flops).
- ``make flat-timing`` on N01 fails at func SS: setup -35.4 ps on 206 endpoints, the worst from
  ``u_pick.rd_slot_q[1]_reg`` to ``u_chan3/u_done.fill_data[191]_reg``. The views read +17.4 ps
  on clk_core there (52.8 ps apart). The path reaches partition 3's input buffer 533.7 ps after
  its launch register's output, and inside the partition a NOR2x1 drives 197.9 ps of slew into
  a BUFx2. TT, FF and the shift mode pass, and ``make flat-timing-damaged`` fails, as it must.
  The gap between the views and flat timing on this path has not been diagnosed.
