N04: the top built again on K07E3's partition
=============================================

K07E3 is K07E2's partition with its clk_ch tree in SLVT (``flow/chan_clock_slvt.tcl``, run
record *N03E*, section *K07E3*). That stage moves the partition's clk_ch arrival in its views by
49 ps at SS, so ``make`` builds the top again from its floorplan on the new views. N04 is that
build; N04B is the same build with the fourth ECO stage run again at commit ``d93944a``, which
adds the partitions' clk_core registers to that stage's sinks.

N04: make signoff
-----------------

``SIGNOFF_RECORD=1 make signoff`` on a clean clone at ``e5940ae``, its partition build seeded
from K07E3's (the partition's flow of ``7fc658e``; ``make`` found every partition stage up to
date by content), and the top's build empty. The make was stopped once in the first ECO stage
at the end of the session before, and run again in the same build at the same commit; by
content stamps it went on from the first ECO stage. The partition's sign-off ran in both.

With the flow's parasitics, at SS, TT and FF (each ECO stage's report, ``build/rdc_top/eco*.rpt``
and ``eco4.rpt``):

.. list-table:: N04, the top's flow after detailed route, ps (failing endpoints)
   :header-rows: 1

   * - stage
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - slew pins SS / TT / FF
   * - after detailed route
     - -15.3 (2) / -0.8 (1)
     - -4.0 (9) / -6.7 (6)
     - -52.5 (56) / -16.1 (36)
     - 147 / 74 / 110
   * - after the first ECO stage
     - -10.9 (1) / -0.2 (1)
     - +19.3 / +3.1
     - -28.8 (29) / +0.3
     - 15 / 13 / 48
   * - after the second
     - -10.7 (2) / +17.7
     - +31.8 / +18.7
     - -17.2 (24) / +11.9
     - 67 / 70 / 108
   * - after the third
     - +8.8 / +18.3
     - +7.4 / +12.0
     - -39.2 (50) / +3.6
     - 0 / 0 / 0

**The FF setup misses of the flow are not real.** Every one read in the stage reports
(``eco_before_paths.rpt``, ``eco2_before_paths.rpt``) runs from ``rsp_ready`` to
``u_pick.rsp_q[*]_reg``. The flow's sessions load SS and FF together, and the constraints then
give the host's virtual clock its slow latency of 595 ps at every corner (the role "several" in
``constraints/rdc_top.func.sdc``), while clk_core reaches the picker at about 308 ps at FF. The
input's 450 ps budget then lands 287 ps late against the capture clock. Sign-off times FF alone,
with the host's FF latency of 333 ps: there the same path has +188.1 ps. The flow's repair still
works on these paths at each stage and adds cells for them (not counted); it is listed as a
weakness (the flow's FF setup figure is not sign-off's).

The fourth ECO stage (as at ``e5940ae``) gave 91 clock cells their SLVT twins and brought the
top's latest own clk_core sink from 642.9 to 587.8 ps at SS.

Sign-off:

- partition: SIGNOFF PASS (26 checks; not applicable: lock, frozen, macros, antenna, rebuilt,
  levels, faults, record), power 16.973 mW;
- top: SIGNOFF PASS (28 checks; not applicable: lock, frozen, antenna, rebuilt, faults, record).
  Setup +9.1 ps at SS (``u_chan3/issue_ready`` to the clock gate enable ``_35986_/ENA``), hold
  +17.6 ps at SS, +13.4 at TT, +5.1 at FF (``u_xbar.wr_addr[36]_reg`` to
  ``u_xbar.wr_addr[40]_reg/SI``, a scan link); clock slew 41.4 ps at TT; IR drop 1.69% on VDD
  and 1.73% on VSS; 152.50 mW, each partition counted with its 16.97 mW.

Own checks: "20 passed, 1 failed". Flat timing passes in both modes at every corner (func at SS:
setup +14.1 ps, hold +14.9 ps on clk_core). The top's clock tree check fails on clk_core alone:

.. list-table:: N04 at SS, func, clock insertion timed flat, ps
   :header-rows: 1

   * - sinks
     - min / mean / max (skew)
   * - clk_ch0 (the other three within 0.3 ps)
     - 260.6 / 293.5 / 324.2 (63.6), met
   * - clk_core, all
     - 529.5 / 563.3 / 607.1 (77.6), insertion over 595
   * - clk_core, partition 0
     - 550.6 / 576.0 / 601.1 (50.5)
   * - clk_core, partition 3
     - 556.6 / 582.0 / 607.1 (50.5)
   * - clk_core, the top's latest region (bank pair 0)
     - 544.5 / 579.2 / 587.8 (43.2)

So the partition's SLVT clk_ch tree closes clk_chN through the top (324.2 ps against N03E's
382.3), as the flat trial under N03E's top had shown (324.6 ps). clk_core now misses instead, on
the partitions' registers, which the fourth ECO stage did not count: each partition's
``clk_core`` pin is reached through the partition gate (an RVT ICGx5) and a chain of BUFx12f
repeaters of its own, 5 to 7 of them, at a midway arrival of 345.8 ps (partition 0) and 351.8 ps
(partition 3), and the partition's latest register comes 255.4 ps after that. On N03E the
partitions' pins were reached earlier (the latest partition register at 591.7 ps); the new tree
is a new build, so the chains differ.

The fourth ECO stage with the partitions' pins
----------------------------------------------

Commit ``d93944a`` makes each partition's ``clk_core`` pin a sink of the fourth ECO stage, at
its arrival plus the partition's latest register after it: the view's ``max_clock_tree_path`` of
``clk_core`` at the pin's slew, over the constraints' late derate of 1.05, since the stage's
insertion is midway between early and late. On N04 the view gives 266.6 ps at the pins' 30 ps,
so 253.9 ps, against 255.4 ps timed flat: the stage reads a partition's registers 1.5 ps early.
Its target stays 588 ps.

Run on N04's third ECO database (``build/rdc_top/eco4.rpt``):

- before: partitions 0 to 3 at 621.0, 599.9, 603.0 and 627.2 ps (with the roots still LVT and
  RVT), the top's latest sink 642.9 ps;
- after: 96 cells in SLVT (the 91 of N04, and two repeaters of partition 0's chain and three of
  partition 3's), partitions at 587.1, 578.6, 581.8 and 587.5 ps, the top's latest sink
  587.8 ps; setup +18.9 ps and hold +12.4 ps at SS with the flow's extraction.

Timed at FF with the flow's extraction, the worst hold from partition 3's outputs fell from
+18.4 to +12.4 ps, since its clk_core registers launch earlier.

N04B: make signoff
------------------

``SIGNOFF_RECORD=1 make signoff`` in the same clone and build at ``d93944a``. By content stamps
the flow ran the fourth ECO stage again, then final and GDS (111 s together); the partition's
build was up to date, and both sign-offs and every own check ran. It ended on "21 passed, 0
failed".

- partition: SIGNOFF PASS (26 checks), as in N04: setup +1.4 ps at SS, hold +5.6 ps at FF,
  clock slew 56.3 ps at TT, IR drop 0.33% on VDD and 0.28% on VSS, 16.973 mW;
- top: SIGNOFF PASS (28 checks). Setup +18.9 ps at SS (``u_pick.rd_slot_q[1]_reg`` to
  ``u_slots.poison_q[169]_reg``; the partition 3 enable path of N04 gained 9.8 ps, as its
  launch clock is earlier); hold +12.4 ps at SS and +13.1 at TT (``u_chan3/fill_data[245]`` to
  ``u_xbar.wr_data[2037]_reg``), +5.1 ps at FF (the scan link of N04); clock slew 41.4 ps at TT;
  no slew or capacitance pin over (worst data slew 293.1 ps at SS); IR drop 1.69% on VDD and
  1.73% on VSS (12.1 mV); 152.51 mW, each partition counted with its 16.97 mW; drc on 353 of
  the die's 1,764 windows, as the command samples them;
- flat timing over both sign-off netlists passes in both modes at every corner. Worst flat
  slack: func setup +19.0 ps at SS; func hold +8.4 ps at SS, +10.0 at TT, +5.1 at FF (all on
  clk_core); shift hold +35.6, +19.9 and +9.2 ps. The views read hold from partition 3 4.0 ps
  better than flat at SS (12.4 against 8.4 ps);
- the top's clock tree check passes at every corner:

.. list-table:: N04B, clock insertion timed flat, min / mean / max (skew), ps
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - clk_core, all (at most 595, skew 100)
     - 529.5 / 559.3 / 589.3 (59.8)
     - 396.2 / 423.5 / 460.7 (64.5)
     - 317.3 / 347.4 / 390.7 (73.4)
   * - clk_ch0 (at most 350, skew 80)
     - 260.6 / 293.5 / 324.2 (63.6)
     - 208.7 / 236.7 / 261.1 (52.4)
     - 182.1 / 207.8 / 229.7 (47.6)

- the partition's own clock tree check passes (clk_ch 227.7 to 291.1 ps at SS, skew 63.4 ps, as
  on K07E3), and so do the SLVT share (top 1.1% of 44,927 cells), the layout check (utilization
  53.97% of 167,524 um2, channels 9.97 to 10.02 um, the farthest port buffer 6.09 um from its
  pin), scan shift on both routed netlists (the top: 28 chains, 73,063 flops, 2,983 shift
  cycles), the four-state reset check, and every damaged input fails.

Worst paths of N04B's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the top's sign-off timing reports (``setup.rpt`` at SS and ``hold.rpt`` at FF of the
func mode, in the sign-off run's timing folder), in ps:

.. list-table::
   :header-rows: 1

   * - check
     - path
     - launch clock at the register
     - data arrival
     - capture clock at the register
     - uncertainty, reconvergence, library
     - slack
   * - setup, func, SS
     - ``u_pick.rd_slot_q[1]_reg`` to ``u_slots.poison_q[169]_reg/D``: two hold buffers, then
       20 cells of slot selection logic, 7 of them buffers
     - 594.7 (behind the picker gate and a word gate)
     - 1,496.1
     - 1,513.2 (the next edge, through the picker gate's register branch)
     - -30.0, +55.1, -23.4
     - +18.9
   * - hold, func, FF
     - ``u_xbar.wr_addr[36]_reg/QN`` to ``u_xbar.wr_addr[40]_reg/SI``, a scan link without a
       cell between
     - 346.5
     - 376.3
     - 407.3 (the same word gate ``_35974_``, a later leaf)
     - +8.0, -51.1, +7.0
     - +5.1

The hold path is the scan link of the shift chains within one word gate's registers: its
capture register's clock comes 60.8 ps after its launch register's.

The picture of the routed top is ``img/rdc_top_n04b.png`` and that of the partition
``img/rdc_chan_k07e3.png``.

Release 1.5
-----------

Both release runs read commit ``a1b8560`` (N04B's records), from this repository's root with the
locked limits compared and ``build`` pointing to N04's build: ``signoff run
signoff/rdc_chan.toml --release`` gave SIGNOFF PASS (28 checks; not applicable: frozen, macros,
antenna, rebuilt, levels, faults), then ``signoff run signoff/rdc_top.toml --release`` gave
SIGNOFF PASS (30 checks; not applicable: frozen, antenna, rebuilt, faults), both with the record
compared (22 of 22 items). After them, ``make handoff HANDOFF_RUN=N04B`` in a clean clone at the
same commit, on the same build: 27 files, 1.1 GB; the readback on the package's netlists,
parasitics and constraints equals the release runs' worst slack at every level, mode and corner
(0.0 ps apart); the owner's reading of the top's views passes at SS, TT and FF; and
``make handoff-damaged`` fails on all three damaged copies (checksum, setup budget, missing pin).

The readback's partition setup at FF, +100.5 ps, is the output check (``u_cmd.stat_down_reg`` to
``stat_down``); sign-off gives the register setup as +106.9 ps and the output setup as +100.5 ps
in the same run.
