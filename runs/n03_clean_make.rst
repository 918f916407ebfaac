N03: ``make signoff`` from an empty top build on the present flow
=================================================================

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit ``103eced``. Its partition
build was seeded from N02's, which is byte for byte K07E2's, to save the partition's 82 minutes;
the top's build started empty. The threads were the flow's own (4 a stage, 8 for detailed
routing and the ECO stages).

What ran
--------

- The partition's views were written anew, since their script had changed since N02 (commit
  ``167c710``). The partition's sign-off gave SIGNOFF PASS (27 checks) in both of the run's
  parts below, and its own checks what they give on K07E2: the clock tree check fails by 0.1 ps
  at SS (as in the pending list), and the SLVT share, layout, scan shift, reset and damaged-input
  checks pass.
- The top was built from synthesis. Its placed, tree and global route databases are identical
  byte for byte to N02B's, which ran the same flow from N02's placed database. So N02B's
  figures at the tree and global route stages (run record *V01*) are N03's: 5,523 hold buffers
  at the tree, and setup -40.5 ps and hold -25.9 ps at global route's end, with no congestion.
- After detailed routing, and at the end of the first ECO stage, with the flow's parasitics:

  .. list-table::
     :header-rows: 1

     * - point
       - SS setup, hold
       - TT setup, hold
       - FF setup, hold
       - slew pins SS / TT / FF
     * - after detailed routing
       - -8.3 (4), -12.3 (35)
       - +20.6, -16.3 (68)
       - -6.2 (24), -22.6 (147)
       - 179 / 103 / 131
     * - after the first ECO stage
       - +11.5, +0.6
       - +32.0, -7.0 (4)
       - -8.6 (12), -19.8 (5)
       - 11 / 9 / 24

  Figures in ps, failing endpoints in brackets.
- The first ECO stage wrote its database and then failed on the touch at its end, which named
  no file (commit ``c84ba7a`` mends the make rule; see the design review). The fault was seen
  on N02B first, so the sign-off script was stopped while N03's stage still ran, and no
  sign-off ran on the failed build. Then the clone moved on to ``c84ba7a``, which changes only
  that rule, and
  ``SIGNOFF_RECORD=1 make signoff`` started again in the same build. It took the first ECO
  stage's database as made and went on from the second ECO stage; the partition's sign-off and
  own checks ran again and gave the same verdicts.

- The second ECO stage ended at setup +15.8 ps and hold +15.0 ps at SS, +36.4 and +16.2 ps at
  TT, and -4.3 ps (12 endpoints) and +9.7 ps at FF, with the flow's parasitics. The FF setup
  misses are port paths: ``rsp_ready`` into ``u_pick.rsp_q`` (-4.3 ps) and one output,
  ``req_ready`` (-2.6 ps).
- The third ECO stage ended at setup +23.0 ps and hold +8.4 ps at SS, +46.3 and +9.3 ps at TT,
  and +9.6 and +0.3 ps at FF, with 3 slew pins a corner in the flow's own report.
- The top's stages took 4 h 24 min from synthesis to GDS (2 h 50 min to the first ECO stage's
  end, then 1 h 34 min after the restart). Detailed routing (73 min) and the first ECO stage
  (44 min) ran beside N02B's same two stages, continued in N02B's own build from its global
  route database; N02B's make ended when its first ECO stage failed on the same touch, and was
  not run again.

``img/rdc_top_n03.png`` is N03's final top, drawn by ``flow/image.py`` from its final DEF.

Sign-off
--------

``signoff run signoff/rdc_top.toml --record`` in the make: **SIGNOFF FAIL** on two checks,
27 passed (drc, lvs, levels, mutants, ir and slack among them).

- clocks: 2 of 7,103 register clock pins over the limit at TT, the worst
  ``u_split.iv_addr[117]_reg/CLK`` at 60.822 ps against 60. Ahead of the third ECO stage that
  pin read 53.6 ps at SS, under the stage's threshold of 55 ps, and after the stage's full
  reroute 66.6 ps.
- electrical: one pin over the slew limit in both modes at every corner,
  ``output12520/A`` at 340.8 ps at SS against 320. It is the input of ``scan_out[14]``'s port
  buffer on the east edge, driven from a repair buffer 154 um west along the south edge. Ahead
  of the third ECO stage it read 249.4 ps, just under the stage's split threshold of 250 ps.
- The rest: setup +23.0 ps at SS (``u_pick.rd_slot_q[0]_reg`` into the pair gate enable
  ``_35979_/ENA``), hold +0.3 ps at FF (``u_slots.done1[96]_reg`` into the scan input of
  ``u_xbar.wr_data[1034]_reg``), +8.4 ps at SS; IR drop 1.56% on VDD and 1.73% on VSS;
  146.65 mW; drc, lvs and levels pass.

So both misses are the kind that the design review names under the full reroute: the stage
judges its pins on the database ahead of its own reroute, and the reroute lengthened these two
nets by 24% and 37%. Commit ``6ea3c72`` gives the stage more margin: register clock pins from
45 ps at SS, and port buffer inputs from 200 ps. A session of the stage's fixes alone, without
routing, on N03's second ECO database moves 33 clock pins (2 in N03) and splits 289 nets (287),
``scan_out[14]``'s among them. The stage has not run with these thresholds, so N03 gives no
sign-off; its figures above are the run's own and were not taken into ``runs/signoff.csv``,
which keeps T10V's.

Own checks
----------

In the same make, on N03's final databases and sign-off extraction:

- clock tree check (``make check-clock-tree-rdc_top``): fails at SS as in the pending list, and
  passes at TT and FF. clk_core 562.5 to 657.7 ps at SS with 95.2 ps of skew, against 595 and
  100 (T10 565.6 to 678.5 ps with 112.9 ps, so the skew now meets its target); clk_chN 359.7 to
  437.8 ps against 350, skew 77.9 ps. At TT clk_core reads 412.6 to 491.9 ps (79.3 ps).
- SLVT share, layout (utilization 53.94% against 54%, channels 9.97 to 10.02 um, every port
  with its buffer, the farthest 6.09 um from its pin) and the layout check's damaged copy:
  pass, and the damaged copy fails as it must.
- scan shift on the routed netlist: SCAN-SHIFT PASS through 28 chains, 73,063 flops, 2,983
  shift cycles.
- flat timing over both sign-off netlists (``make flat-timing``): PASS in both modes at SS, TT
  and FF. clk_core setup +23.1 ps at SS flat (+23.0 ps on the views) and hold +0.3 ps at FF
  (+0.3 ps); func hold at SS +3.4 ps flat against +8.4 ps on the views, the largest difference
  on clk_core (-5.0 ps).
- the partition's own checks, run again after the restart: as listed above.
- flat timing's damaged inputs fail, as they must.

The make ended on "17 passed, 3 failed": the top's sign-off and the two clock tree checks.

N03B: the third ECO stage of 6ea3c72 on N03's build
---------------------------------------------------

The clone moved on to ``cd6bd0e`` (the stage of ``6ea3c72``, and records) and
``SIGNOFF_RECORD=1 make signoff`` ran again in N03's build. Only the third ECO stage's inputs
had changed, so the make ran that stage, final and GDS, and the top's sign-off and own checks;
the partition lane gave the same verdicts as before.

- The stage buffered 9 register clock pins and moved 24 to nearer leaves, split 289 nets, and
  ended at setup +22.8 ps and hold +7.4 ps at SS, +42.1 and +8.1 ps at TT, +0.6 ps and
  -1.1 ps (1 endpoint) at FF, with 4, 2 and 2 slew pins.
- Sign-off (``--record``): **SIGNOFF FAIL** on three checks, 26 passed (drc, lvs, levels, ir
  among them); setup +22.8 ps at SS, 146.65 mW.

  - slack: hold -1.1 ps at FF in both modes, ``u_slots.done1[96]_reg/QN`` into
    ``u_xbar.wr_data[1034]_reg/SI``, the same link as N03's worst (+0.3 ps). The link runs
    through a split buffer of the stage. Ahead of the stage's hold repair the session read it at
    11.1 ps, with ``u_slots.done1[96]_reg/QN`` still carrying the 17.6 fF of its pre-split
    extraction and 57.8 ps of delay at FF; after the reroute that pin reads 30.8 ps. So the
    repair's 15 ps of margin were taken against a delay that the split had already removed.
  - clocks: 4 of 7,103 register clock pins over 60 ps at TT, the worst
    ``u_split.iv_addr[25]_reg/CLK`` at 63.7 ps. One BUFx16f drives 19 of the splitter's
    ``iv_addr`` registers from 23 to 38 um away; the stage buffered the six of them over 45 ps
    at SS, and the others, under 45 ps ahead of the stage, came out over the limit after its
    reroute.
  - electrical: ``eco3_827074/A`` at 327.2 ps at SS, the input of the split buffer on
    ``issue_valid[0]``. Its driver, an AND3x1, drives 80 um to the buffer, which the stage put
    half way to the partition pin. The flow's own report also reads ``u_chan0/scan_en`` at
    516.2 ps and ``u_chan1/scan_en`` at 417.7 ps (sign-off does not list partition pins): one
    split buffer drove the three western partitions' ``scan_en`` pins over about 375 um. On N03
    the same split had read under the limit.
- Own checks in the same make: the clock tree check fails at SS (clk_core 561.9 to 653.6 ps,
  skew 91.7 ps, within 100; clk_chN 359.7 to 437.8 ps) and passes at TT and FF; layout (port
  buffers within 6.09 um) and scan shift pass. The make was stopped during flat timing, since
  sign-off had already failed, so N03B has no flat timing figures.

The three misses come from the stage's own fixes, not from its thresholds: a split that drives
far-apart loads from one buffer, a split buffer placed too far from a weak driver, a slow leaf
left whole while some of its pins were buffered, and fixes timed on the extraction of the nets
they had just changed. Commit ``fe25e74`` mends each (see the design review's entry on the
reroute): split loads are clustered and chained with links of at most 100 um and a first link
20 um from the driver; every net that a fix or repair changes is timed from placement until
legalisation; a leaf with a register clock pin over 45 ps at SS is split in two before pins are
moved; the timing endpoints behind the stage's cells are held to 30 ps of hold; and slow loads
are split from 230 ps. A session of these fixes alone on N03's second ECO database, at the
former 250 ps split, split 8 leaves, moved 3 clock pins, took 144 hold buffers in the repair
(88 in the same session without the placement estimate and the leaf split; 95 on N03B) and 8 delay cells behind the fixes, and read that scan link
at -0.5 ps ahead of the repair.

N03C: the third ECO stage of a5e3d9c on N03's build
---------------------------------------------------

The stage of ``fe25e74`` stopped at legalisation, since the estimator takes no source back to
none (EST-0019); the make then went on to the top's sign-off on N03B's final database, and was
stopped there. Commit ``a5e3d9c`` leaves the source on placement, and
``SIGNOFF_RECORD=1 make signoff`` ran again in N03's build at that commit: the third ECO stage,
final, GDS, sign-off and the own checks. The partition lane gave SIGNOFF PASS again (27 checks).

- The stage: 528 slow nets split (289 on N03B, at 250 ps), 452 of them as chains of two links
  or more and 12 of those over two or more clusters (the western partitions' ``scan_en`` pins on
  a chain of six links); 1 port buffer input between 200 and 230 ps, 26 partition pins over
  150 ps, 8 clock leaves split at 45 ps and 3 register clock pins buffered; 147 hold buffers in its repair, 36 delay cells at endpoint pins, and of 3,594 endpoints
  behind its cells, 20 under 30 ps of hold, which took a delay cell each.
- After its reroute, with the flow's parasitics: setup +16.7 ps and hold +9.8 ps at SS,
  +42.7 and +12.3 ps at TT, +1.7 and +5.3 ps at FF, and no slew pin at any corner.
- Sign-off (``signoff run signoff/rdc_top.toml --record``): **SIGNOFF PASS**, 29 checks, lock,
  drc, lvs, levels, mutants and goals among them. Setup +16.7 ps at SS
  (``u_pick.rd_slot_q[1]_reg`` into the pair gate enable ``_35972_/ENA``), hold +5.3 ps at FF
  (``u_regs.u_timeout_sync.stage[1][35]_reg`` into a scan input), clock slew 43.1 ps at TT
  (``u_split.iv_addr[150]_reg/CLK``), data slew 299.2 ps at FF (``u_slots.done0[91]_reg/SE``),
  IR drop 1.56% on VDD and 1.73% on VSS, 147.19 mW. Its figures are in ``runs/signoff.csv``.
- Own checks on N03C:

  - layout: **fails** on utilization, 54.07% against 54% (58,986 standard cells and taps of
    6,736 um2, 13 macros of 83,851 um2, over 167,524 um2; N03B 53.94%). Channels and port
    buffers pass (the farthest 6.09 um from its pin).
  - clock tree: fails at SS and now at TT. clk_core 562.7 to 687.9 ps at SS with 125.2 ps of
    skew (N03B 561.9 to 653.6 ps, 91.7 ps), 412.4 to 518.8 ps at TT with 106.4 ps (TT had
    passed), 327.0 to 423.4 ps at FF with 96.4 ps; clk_chN 359.6 to 437.9 ps at SS.
  - SLVT share 0.8%, scan shift through 28 chains of 73,063 flops: pass.
  - flat timing over both sign-off netlists: PASS in both modes at SS, TT and FF. clk_core
    setup +13.4 ps flat at SS (+16.7 ps on the views), clk_core hold at FF +6.1 ps flat
    (+10.8 ps on the views); flat timing's damaged inputs fail, as they must.
  - The make ended on "17 passed, 3 failed": the two clock tree checks and the top's layout
    check.

Both new misses come from the stage's new fixes. The chains' links were all BUFx12f: the stage
made 1,140 cells of its own against 311 on N03B, 1,131 of them BUFx12f split and chain buffers, and
sign-off's cell area grew by 229 um2.
One of the 8 leaf splits, that of ``clkbuf_leaf_9__19591_`` in bank pair 0, moved the leaf
buffer 45 um west and hung it and its copy from a BUFx4f balance buffer, which reads 85.1 ps of
delay at SS with 19.4 fF; the leaf's registers came to 670.5 ps, and
``u_xbar.wr_data[274]_reg``, which the stage also buffered, to 687.9 ps. Commit ``d09a6f3``
makes the links BUFx4f (a BUFx12f for a link of more than 8 loads, or a single split buffer)
and split a leaf only where a BUFx12 or stronger fed its buffer. Its first session left five
leaves whole, the splitter's ``iv_addr`` leaf among them, which is fed by a BUFx4f balance
buffer too and gave N03B's clock slew misses when whole; it was stopped ahead of its reroute.
Commit ``a9b097a`` splits every slow leaf again and makes a buffer weaker than a BUFx12 that
feeds one a BUFx12f (run N03D below).

Worst paths of N03C's sign-off (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
of the run; the clock trunk's balance buffers and tree buffers left out, times in ns):

.. code-block:: text

   setup, func, SS: u_pick.rd_slot_q[1]_reg to the picker's slot gate _35972_/ENA
     0.6227 ^ u_pick.rd_slot_q[1]_reg/CLK (SDFHx1_ASAP7_75t_SL)
     0.6960 v u_pick.rd_slot_q[1]_reg/QN
     0.7441 v hold25834/Y (BUFx2_ASAP7_75t_R)      a tree-stage hold buffer, 48.1 ps
     ...      13 gates
     1.3391 ^ _23448_/Y (AND2x4_ASAP7_75t_L)       fanout 18
     1.3422 ^ _35972_/ENA (ICGx1_ASAP7_75t_R)      data arrival
     1.3670   capture clock after 30 ps of uncertainty; 1.3589 required after the gate's setup
     slack +0.0167 (MET)

   hold, func, FF: a scan link of the timeout synchronizer on hclk
     0.2272 ^ u_regs.u_timeout_sync.stage[1][35]_reg/CLK
     0.2727 v u_regs.u_timeout_sync.stage[0][61]_reg/SI
     0.2674   required (capture clock 0.2814, 8 ps of uncertainty, 28.5 ps of pessimism removed)
     slack +0.0053 (MET)

Sign-off's drc ran 258 rules (markers in ``drc/violations.txt`` of the run) and passes; the
routing check passes with 5 items. The layout picture is ``img/rdc_top_n03c.png``.

The partition's ``signoff run signoff/rdc_chan.toml --release`` at ``a5e3d9c`` on the same
partition build (K07E2's) gives SIGNOFF PASS, 28 checks. N03C is not released: its
utilization and clock tree figures are worse than T10V's, so Release 1.2 stays.

N03D: the third ECO stage of a9b097a on N03's build
---------------------------------------------------

N03's build was copied to a build of its own, a clean clone at ``a9b097a`` took it, and
``SIGNOFF_RECORD=1 make signoff`` ran there: the third ECO stage, final, GDS, the top's
sign-off and the own checks, with the partition lane as before.

- The stage: 528 slow nets split, 1,131 split and chain buffers (BUFx4f links, BUFx12f for the
  76 single splits); 8 clock leaves split at 45 ps, their 5 BUFx4f balance buffers made
  BUFx12f; 3 register clock pins buffered; 148 hold buffers, 30 delay cells at endpoint pins,
  and 14 of 3,594 endpoints behind its cells taken to 30 ps of hold.
- After its reroute, with the flow's parasitics: setup +22.2 ps and hold +6.8 ps at SS,
  +39.0 and +9.0 ps at TT, -2.9 ps (9 endpoints) and +7.6 ps at FF, no slew pin at any corner.
  The FF setup figure is the flow's session with all three corners loaded, which gives the port
  budgets the slow corner's latency (see the second ECO stage above); sign-off times each corner
  on its own.
- Sign-off (``signoff run signoff/rdc_top.toml --record``): **SIGNOFF PASS**, 29 checks. Setup
  +22.2 ps at SS (``u_pick.rd_slot_q[1]_reg`` into ``_35972_/ENA``), hold +6.8 ps at SS and
  +7.6 ps at FF (``u_chan2/fill_data`` into the crossbar's write data registers), clock slew
  38.9 ps at TT, data slew 306.9 ps at FF (``u_split.upper_inc[23]_reg/SE``), IR drop 1.56% on
  VDD and 1.74% on VSS, 146.82 mW, drc, lvs, levels and goals. Its figures are in
  ``runs/signoff.csv``.
- Own checks, run on N03D's final database while the make went on:

  - layout: PASS, utilization 53.98% (58,981 standard cells and taps of 6,583 um2, 13 macros of
    83,851 um2, over 167,524 um2), channels 9.97 to 10.02 um, port buffers within 6.09 um.
  - clock tree: fails at SS on insertion alone. clk_core 561.9 to 655.2 ps with 93.3 ps of skew
    (within 100), the latest a buffered splitter register; bank pair 0 up to 648.2 ps (N03C
    687.9 ps). TT passes (412.2 to 491.3 ps, skew 79.1 ps) and FF passes (326.8 to 402.6 ps,
    75.8 ps). clk_chN 359.7 to 437.6 ps at SS, skew 77.9 ps.

  - flat timing: PASS in both modes at SS, TT and FF; clk_core setup +22.2 ps flat at SS
    (+22.2 ps on the views), clk_core hold +2.0 ps flat at SS (+6.8 ps) and +5.1 ps at FF
    (+7.6 ps). Scan shift passes through the 28 chains.
  - The make ended on "18 passed, 2 failed": the two clock tree checks.

N03D's layout picture is ``img/rdc_top_n03d.png``.

Release runs and hand-off: ``signoff run signoff/rdc_top.toml --release`` from the
repository's root on N03D's build gives SIGNOFF PASS, 30 checks (commit ``4073649``; the record
commit ``aa73bf0`` was made while it ran). ``make handoff HANDOFF_RUN=N03D`` at ``aa73bf0``
built 27 files with a clean tree; their readback equals sign-off's worst slack at every level,
mode and corner, the owner's reading passes at SS, TT and FF, and ``make handoff-damaged``
fails on all three damaged copies. This is Release 1.3.

Clock leaves at global route
----------------------------

N02B's global route database (N03's too) shows why the outer pair gates' registers come out
late after global routing, where the tree stage had balanced them:

- The tree stage, its balance and its hold repair estimate every clock net with M6's resistance
  (11.9 ohm/um). The global router kept the clock nets that drive no register on M6 and M7,
  and routed the leaf nets on the signal layers: 96% of the 418 leaf nets' guide length lies on
  M1 to M3, against 51% of the other 1,105 clock nets' on M6 and M7.
- The crossbar's write data registers stand in rows by the SRAMs' pin edges. One leaf of 20 of
  them, ``clknet_leaf_11__19586_``, spans 61 um along a row on M2 and M3 and reads 187.5 ps of
  slew and 62.5 ps of wire delay at its farthest register at SS (sta on ``grt.odb`` with
  ``grt_ss.spef``).
- The latest registers of pair gates 0 and 3 read 590.4 and 588.6 ps at the tree stage, and
  667.9 and 667.5 ps after global routing. Pair gates 1 and 2 moved by 9 ps.

Two tree settings were tried on N02B's placement, through the tree and global route stages in
a build of their own:

.. list-table::
   :header-rows: 1

   * - trial
     - tree option
     - what the tree builder did
     - hold buffers at the tree
     - global route's end
   * - E01
     - ``-sink_clustering_max_diameter 25``
     - searched its own cluster sizes (10 to 30) at 50 um, as without the option
     - 10,424
     - setup -4.7 ps, hold -17.9 ps; pair gates 0 and 3 up to 670.0 and 678.4 ps
   * - E02
     - ``-sink_clustering_size 10 -sink_clustering_max_diameter 20``
     - 1,778 clock buffers (N02B 1,080); the picker's gate up to 638.4 ps at the tree stage
     - 10,172
     - stopped before global route ended, since the tree stage was already worse

Neither kept the late leaves short, and both doubled the tree stage's hold buffers, so neither
was taken into the flow. What remains to try is named in the design review.
