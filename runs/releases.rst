Releases and earlier records
============================

The README gives the present release and its figures. This page keeps the earlier releases
(Release 1.4 with what followed it up to run N04), the status of the closure passes up to N03D,
the makes from an empty build, and the targets table of T10, as the README gave them at the time, in this page's format.

Release 1.4
-----------


``make signoff`` (``SIGNOFF_RECORD=1``) ran at commit ``d092868`` in a copy of N03D's build: it ran
the top's fourth ECO stage (``flow/top_eco4.tcl``), final, GDS, both sign-offs and every own
check, and ended on "19 passed, 2 failed", the two clock tree checks (run N03E,
``runs/n03e_clock_slvt.rst``). Both release runs (``signoff run --release``, from this
repository's root with the locked limits compared) read commit ``3296d46``, with documents being
edited in the work tree: SIGNOFF PASS on the partition (28 checks) and on the top (30 checks).

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - measured
     - run
   * - setup at SS, func, sign-off extraction
     - WNS >= 0
     - rdc_top +22.2 ps (``u_pick.rd_slot_q[1]_reg`` into a pair gate enable); flat over both levels +22.2 ps; rdc_chan +1.4 ps
     - N03E, K07E2
   * - hold at SS, TT and FF, func and shift
     - >= 0
     - rdc_top +6.8 ps at SS, +8.5 ps at TT, +7.7 ps at FF; flat over both levels +2.1, +5.3 and +5.1 ps; rdc_chan +5.6 ps at FF
     - N03E, K07E2
   * - clk_core insertion and skew at every sink, partitions and SRAMs included
     - 595 ps, 100 ps at SS
     - 523.7 to 591.7 ps, skew 68.0 ps (met; TT and FF met); the partition alone 244.7 to 295.1 ps
     - N03E, K07E2
   * - clk_chN insertion and skew from the top pin
     - 350 ps, 80 ps at SS
     - 303.7 to 382.3 ps, skew 78.0 ps (insertion missed; TT and FF met); the partition alone 272.2 to 350.1 ps (0.1 ps over)
     - N03E, K07E2
   * - clock slew
     - 60 ps (sign-off)
     - rdc_top 38.9 ps at TT; rdc_chan 57.2 ps; port skew met
     - N03E, K07E2
   * - data slew
     - Liberty's 320 ps
     - rdc_top 306.9 ps at FF, no pin over; rdc_chan met
     - N03E, K07E2
   * - clk_core flops behind a regional gate
     - >= 85%
     - 99.5% (13,973 of 14,049, partitions included)
     - G01
   * - SLVT share of cells
     - <= 32%
     - rdc_top 0.9%, rdc_chan 1.2%
     - N03E, K07E2
   * - utilization, top (cells, SRAMs, partitions over the core)
     - 54%
     - 53.98% of 167,524 um2
     - N03E
   * - utilization, partition (cells and taps over the core)
     - 58%
     - 56.47% of 17,492 um2
     - K07E2
   * - channel between partitions
     - <= 12 um
     - 10.0 um
     - N03E
   * - port buffer by its pin (own layout check)
     - within the south strip's 6.24 um
     - every port buffered, the farthest 6.09 um from its pin
     - N03E
   * - routing layers
     - M5 partition, M7 top
     - partition M2 to M5, top M2 to M7; routing, drc and lvs pass at both levels (the top's drc on the windows that the command samples)
     - N03E, K07E2
   * - static IR drop
     - 3% (2.5% top, 0.5% partition)
     - rdc_top 1.58% VDD, 1.74% VSS (12.2 mV) from the bumps of its 40 um checkerboard; rdc_chan 0.27%
     - N03E, K07E2
   * - power over the workload
     - recorded
     - rdc_top 146.85 mW, each partition counted with the 15.58 mW of its own run
     - N03E, K07E2
   * - sustained read throughput, bench ``read_gbps``
     - >= 60 GB/s
     - 63.49 GB/s
     - A01
   * - read throughput at 110 ns, ``read_gbps_110``
     - recorded
     - 50.14 GB/s, 12.53 a channel: each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns)
     - A01; a8ca997, ``make sim-turnaround``
   * - line leaves after its last fragment reaches the top, without contention
     - 8 core cycles
     - 7 cycles, every one of 249 judged lines over the twelve runs
     - a8ca997, ``make sim-monitors``
   * - coverage of lines and branches
     - >= 90%
     - 100% and 100%
     - A01
   * - mutants caught
     - 26 of 30, 14 of 20
     - 90% of the drawn mutants and 90% of the control mutants (rdc_top run)
     - A01
   * - cells per partition
     - estimate 23,000
     - 33,636 synthesized, 44,603 placed cells and taps at OUTSTANDING 48
     - K07E2
   * - cells at the top's own level
     - estimate 20,000
     - 24,086 synthesized
     - N03E
   * - die outline of the top
     - 2.3:1, at most 173,500 um2
     - 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um
     - N03E


Clock insertion is the project's own check (``make check-clock-tree-rdc_top``); it times the
partitions' registers flat over both sign-off netlists. Earlier records added the partition's own
insertion to the arrival at its pin, which counted the partition's input driver twice and read
35 to 40 ps late (on N03D: clk_core 561.9 to 655.2 ps that way, 544.9 to 655.2 ps flat).

The hand-off package is built from these databases by ``make handoff HANDOFF_RUN=N03E``
(27 files, 1.1 GB, at commit ``3296d46`` with a clean tree). Its readback on its own netlists,
parasitics and constraints equals sign-off's worst slack at every level, mode and corner (0.0 ps
apart), the owner's reading of the top's views passes at SS, TT and FF, and
``make handoff-damaged`` fails on all three damaged copies. The integration notes' clock region table is N03E's.

Open at the release, each in ``signoff/pending`` with its figure and cause:

- clk_chN insertion at SS through the top, 303.7 to 382.3 ps against 350. The top's part, port
  buffer, scan mux and pin buffer, is now SLVT; the partition's tree, with its RVT store gates,
  gives the rest.
- the partition's own clock tree check at SS, clk_ch 272.2 to 350.1 ps against 350.

After Release 1.4
~~~~~~~~~~~~~~~~~


The partition's flow now ends in a stage that gives every cell of its clk_ch tree its SLVT twin
(``flow/chan_clock_slvt.tcl``, commit ``7fc658e``). On K07E2's routed database (run K07E3, in a
build of its own) it reads clk_ch 227.7 to 291.1 ps at SS with 63.4 ps of skew in the
partition's own check, which passes at every corner, and ``signoff run`` passes every check but
the record's power (16.97 mW against the 15.58 mW recorded for K07E2), so the next make must run
with ``SIGNOFF_RECORD=1``. Timed flat under N03E's top, which was not built again, the channel
registers read 260.6 to 324.6 ps at SS with 63.6 ps of skew, within 350 and 80, and flat timing
passes in func at SS, TT and FF (setup +22.2 ps and hold +2.1 ps at SS, as on N03E). The
partition's views change with it (its clk_ch arrival 49 ps earlier at SS), so ``make`` builds the
top again on them. A first such build (run N04: ``make signoff`` on a clean clone at ``e5940ae``,
the partition's build seeded from K07E3's) reached detailed route with no overflow and no router
violation, and was stopped in the first ECO stage without sign-off figures. Ahead of that
stage's repair its FF setup read -52.5 ps on 56 endpoints with the flow's parasitics; those paths
are the first to read.

Earlier releases, the closure passes up to N03D, the makes from an empty build (N01 to N03D) and
T10's targets table are kept in ``runs/releases.rst``.

Release 1.3
-----------


Both levels pass ``signoff run --release`` from this repository's root with the locked limits
compared: the top on N03D (30 checks; the run read commit ``4073649``, and the record commit
``aa73bf0`` was made while it ran), and the partition on N03's partition build, byte for byte
K07E2's (28 checks, at commit ``a5e3d9c``). N03D is the top that ``make signoff`` built from
synthesis in N03's build: the stages up to the first ECO stage at ``103eced``, the second at
``c84ba7a``, and the third ECO stage, final, GDS and sign-off at ``a9b097a``, whose flow the present
one is (``runs/n03_clean_make.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - N03D (top)
   * - setup at SS, func
     - >= 0
     - +22.2 ps (``u_pick.rd_slot_q[1]_reg`` into a pair gate enable); flat over both levels +22.2 ps
   * - hold at SS, TT and FF, both modes
     - >= 0
     - +6.8 ps at SS, +9.0 ps at TT, +7.6 ps at FF; flat +2.0 ps at SS and +5.1 ps at FF
   * - clock slew
     - 60 ps
     - 38.9 ps at TT
   * - data slew
     - 320 ps
     - 306.9 ps at FF, no pin over
   * - static IR drop, top
     - 2.5%
     - 1.56% VDD, 1.74% VSS
   * - utilization, top
     - 54%
     - 53.98%
   * - clk_core insertion and skew at SS
     - 595 ps, 100 ps
     - 561.9 to 655.2 ps, skew 93.3 ps: insertion missed, skew met; TT and FF met
   * - clk_chN insertion and skew at SS
     - 350 ps, 80 ps
     - 359.7 to 437.6 ps, skew 77.9 ps: insertion missed
   * - power over the workload
     - recorded
     - 146.82 mW


The hand-off package is built from these databases by ``make handoff HANDOFF_RUN=N03D`` (27
files, 1.1 GB, at commit ``aa73bf0`` with a clean tree). Its readback on its own netlists,
parasitics and constraints equals sign-off's worst slack at every level, mode and corner (0.0 ps
apart), the owner's reading of the top's views passes at SS, TT and FF, and
``make handoff-damaged`` fails on all three damaged copies. The integration notes' clock region
table is N03D's.

Open at the release, each in ``signoff/pending``: the top's clock tree insertion at SS (clk_core
and clk_chN), and the partition's clk_ch insertion at SS (0.1 ps over 350).

Release 1.2
-----------


Both levels pass ``signoff run --release``: the partition on K07E2 (28 checks) and the top on
T10V (30 checks), each from this repository's root with the locked limits compared. T10V is
T10's layout timed on the partition's views as commit ``8e53bda`` writes them (see
``runs/v01_view_checks.rst``); the top's release run read commit ``167c710``, while two documents
were being edited in the work tree. The partition's release run read ``4846b0e``, whose partition
flow, constraints and sign-off configuration are those of today's flow; the views are not part
of the partition's own sign-off. The partition's release run was made again at ``a5e3d9c``, on
N03's partition build, which is byte for byte K07E2's: SIGNOFF PASS, 28 checks (run N03C).

Release 1.1 was the same two databases on the former views, which read the top's setup into
the partitions about 50 ps short at SS; T10 met those paths flat (+7.9 ps), and passes on the
new views with the same recorded figures. Release 1.0 had the top of T09, which differs from
T10 only in the third ECO stage's placing of the port buffers (see
``runs/t10_port_buffers.rst``). The third stage was changed once more after T10 (commit
``3d6f323``, clock pins between 55 and 60 ps); by T10's stage log, which lists no register clock
pin in that range, the change would leave T10's decisions as they were.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - flow
     - verdict
   * - rdc_chan
     - K07E2
     - partition stages of commit ``6da8f66``, which the present flow runs unchanged (N01 rebuilt it bit for bit); views of commit ``8e53bda``
     - SIGNOFF PASS
   * - rdc_top
     - T10V
     - T09's ``make final-rdc_top`` (commits ``4846b0e`` to ``1eda972``) through the second ECO stage, then ``make final-rdc_top`` at ``8c3cd2b``, which reran the third ECO stage, final and GDS; signed off on the views of ``8e53bda``
     - SIGNOFF PASS


Open at the release, each in ``signoff/pending`` with its figure and cause:

- the top's clock tree check at SS (clk_core 565.6 to 678.5 ps, skew 112.9 ps, against 595 and
  100; clk_chN 359.5 to 437.8 ps against 350), after three trunk attempts (T05, T06, T08);
- the partition's own clock tree check at SS (clk_ch 0.1 ps over 350), after three attempts
  (K01E, K04E, K08E2).

The hand-off package is built from these databases by ``make handoff HANDOFF_RUN=T10V`` after
both sign-off runs (see *Hand-off package* in the integration notes). For T10V it holds 27
files (1.1 GB) with their checksums, at commit ``a82c919`` with the README edited and not yet
committed (the manifest says so). Its Liberty views of both levels carry the grown input
checks. It was read back in fresh timer sessions on its own netlists, parasitics and
constraints: its worst setup and hold slack equal sign-off's at every level, mode and corner
(0.0 ps apart). The owner's reading of the top's views passes at SS, TT and FF. At FF its
worst setup input through the views now reads 1.7 ps from the netlist's (``rsp_ready``, 226.8
against 228.5 ps; 26.9 ps on the former views), and its worst hold port 2.8 ps
(``ahb_haddr[9]``, 20.8 against 18.0 ps; ``ahb_haddr[3]`` 16.6 ps on the former views).
``make handoff-damaged`` fails on each of its three damaged copies.


Status up to N03D
-----------------

**Status: both levels are signed off, and the release is 1.3.** ``signoff run --release`` gives SIGNOFF PASS on the partition (K07E2's database, rebuilt by ``make``) and on the top of run N03D, which ``make signoff`` built from synthesis (see *Release 1.3*). The own clock tree checks of both levels still miss their insertion targets at SS, as listed below. The entries that follow give the history up to N03D.

- Partition (K07E2, flow of commit ``6da8f66``, whose partition stages this flow still runs
  unchanged): ``signoff run signoff/rdc_chan.toml --release`` gives SIGNOFF PASS, 28 checks,
  lock included. Setup +1.4 ps at SS, hold +5.6 ps at FF, IR drop 0.27%, 15.58 mW, clock slew
  57.2 ps at TT. Its own checks pass but one: the clock tree check reads clk_ch 272.2 to
  350.1 ps at SS, 0.1 ps over 350.
- The partition's views, through which sign-off and the top's flow time the top, gave every
  input check without the partition's derates and at an ideal edge on the data pin. The top's
  setup into the partitions read about 50 ps short at SS; on N01 flat timing failed by 35.4 ps
  where the views read +17.4 ps. Commit ``8e53bda`` grows each check by the partition's own
  timing with derates, over clock and data pin slews; the views now read that path at
  -30.3 ps. On T10 the views' paths across the partitions' edges now agree with flat timing
  within -5.5 to +8.4 ps in func at every corner (formerly down to -56.7 ps on T10 and
  -60.7 ps on N01), once the flat check's own channel clock latency, 16 ps late, was also
  corrected (commit ``31a1521``; run record ``runs/v01_view_checks.rst``). T10 was signed off
  again on these views (T10V).
- Top (T10: T09's stages from synthesis to the second ECO stage, built by one
  ``make final-rdc_top`` on K07E2's views, then the third ECO stage of commit ``8c3cd2b``, which
  places the far port buffers itself; see ``runs/t10_port_buffers.rst`` and
  ``runs/t08e3_top_eco3.rst``; its stages repaired against the former views): on the new views
  (T10V) ``signoff run signoff/rdc_top.toml --record`` gives SIGNOFF PASS, 29 checks, lock, drc,
  lvs, mutants and levels included. Setup +10.5 ps at SS (+12.9 ps on register paths, from the
  picker into partition 3's ``fill_ready``), hold +8.0 ps at FF, clock slew 47.6 ps, IR drop
  1.70% (11.9 mV, VSS) against 2.5%, 146.7 mW over the workload (see the power row below for
  its parts). On the former views T10 gave the same recorded figures.
- The top's own checks on T10: flat timing over both levels passes in both modes at SS, TT and
  FF (setup +7.9 ps at SS, hold +5.7 ps at FF; run again on the new views, T10V); the SLVT share is 0.7%; the layout check passes
  (every port buffer within 6.09 um of its pin, against 6.24); scan shift passes through all 28
  chains of the routed netlist. The clock tree check fails at SS: clk_core 565.6 to 678.5 ps
  with 112.9 ps of skew against 595 and 100, and clk_chN 359.5 to 437.8 ps against 350 (TT and
  FF pass).
- ``make signoff`` from an empty build (run N01, see *Make from an empty build* below) rebuilt the
  partition identical to K07E2, which passed sign-off again. Its top came out different from
  T09 from the clock tree stage on, and its sign-off failed on 3 clock pins over the clock slew
  limit, which commit ``3d6f323`` now buffers; its flat timing failed through the views' fault
  above. The second such make (N02, on the corrected views) failed at global route through an
  SRAM clock branch balanced late, which commit ``2463c27`` mends (N02B, judged at global route).
  The third (N03, at ``103eced``, the partition's build seeded; ``runs/n03_clean_make.rst``) built
  the top from synthesis to GDS and reached sign-off, which gives SIGNOFF FAIL on two checks
  alone: clocks (2 register clock pins at 60.8 ps at TT against 60) and electrical (one port
  buffer input at 340.8 ps against 320). Setup +23.0 ps at SS, hold +0.3 ps at FF, and drc,
  lvs, levels and IR pass. Both misses were under the third ECO stage's thresholds ahead of its
  full reroute and over the limits after it. The make met a fault of its own on the way: the
  make rule's touch at the end of each first and second ECO stage named no file (mended in
  ``c84ba7a``, after which the make went on in the same build).
- **``make signoff`` has now given SIGNOFF PASS for both levels** (run N03C: N03's build, the
  third ECO stage of commit ``a5e3d9c``, then final, GDS and sign-off in the same make). The top's
  ``signoff run --record`` passes 29 checks: setup +16.7 ps at SS, hold +5.3 ps at FF, clock slew
  43.1 ps at TT, IR 1.73%, 147.19 mW. Its own checks do not all pass: the top's utilization is
  54.07% against 54%, and the clock tree check reads clk_core 562.7 to 687.9 ps at SS with
  125.2 ps of skew, and 106.4 ps of skew at TT. Both come from that stage's new fixes (chain
  buffers all BUFx12f, and a clock leaf split behind a weak balance buffer), so N03C is not
  released. Commits ``d09a6f3`` and ``a9b097a`` mend both. Their run, **N03D** (the same build,
  the third ECO stage of ``a9b097a``), gives SIGNOFF PASS for the top again (29 checks: setup
  +22.2 ps at SS, hold +6.8 ps, clock slew 38.9 ps at TT, IR 1.74%, 146.82 mW), with
  utilization 53.98% and clk_core 561.9 to 655.2 ps at SS with 93.3 ps of skew: its own clock
  tree check misses only the SS insertion targets (clk_core 595 ps, clk_chN 350 ps), as every
  build has. N03D is not yet released: its release run, hand-off and records are the next step
  (``runs/n03_clean_make.rst``). Before N03C, N03B (the stage of ``6ea3c72``) failed sign-off on
  hold, clock slew and data slew, each from that stage's own fixes.

Every miss is listed with its figure in ``signoff/pending``, and the run records in ``runs/`` give
the diagnosis. The RTL is frozen.


Make from an empty build
------------------------


``make signoff`` (with ``SIGNOFF_RECORD=1``) was started on a clean clone at commit ``9e19c2c``, with
an empty build folder: run N01. The clone was moved on to ``8c3cd2b`` before the top's make began;
the two commits differ only in ``flow/top_eco3.tcl``, which the partition does not read.

- The partition was rebuilt from its RTL in 82 minutes. Its netlist, its databases from
  placement to final, its views, final netlist, SPEF and GDS are identical to K07E2's byte for
  byte, apart from the date records of the SPEF and GDS. Its sign-off run gives
  SIGNOFF PASS again. Of its own checks, the clock tree check fails (clk_ch 0.1 ps over, as on
  K07E2), and the SLVT share, layout, scan shift, reset and damaged-input checks pass.
- The top's netlist, floorplan, grid and placement are identical to T09's. Its clock tree stage
  then mirrored 17,923 cells where T09's had mirrored 17,925, from the same database and thread
  count, so from there N01 builds a top of its own. After detailed routing it read setup
  -28.2 ps at SS (T09 -27.1 ps) and 177 slew pins (T09 122), ahead of the ECO stages.
- The top's make took 3 h 18 min. Its third ECO stage brought it to setup +17.4 ps at SS,
  hold +10.8 ps at FF and one slew pin a corner, and its layout check passes (port buffers
  within 6.09 um). Sign-off gives SIGNOFF FAIL on one check, clocks: 3 register clock pins
  read up to 63.49 ps at TT against 60, the worst ``u_split.iv_addr[126]_reg/CLK``. Every other
  check passes: setup +17.4 ps, hold +10.8 ps, IR 1.71%, 146.5 mW, drc, lvs, levels. The stage
  had read two of these pins at 58.3 ps at SS and left them, below its buffering threshold of
  60 ps. Commit ``3d6f323`` buffers every such pin over 55 ps; on T10 that changes nothing, since
  the stage met no pin between 55 and 60 ps there. N01 has not been run again with it.
- The top's clock tree check on N01 reads clk_core 565.0 to 665.0 ps at SS with 100.1 ps of
  skew (T10 565.6 to 678.5 ps, 112.9 ps); its latest sinks are again the splitter's.

- Flat timing over N01's two sign-off netlists fails at func SS: -35.4 ps on 206 endpoints,
  from ``u_pick.rd_slot_q[1]_reg`` into partition 3's ``u_done.fill_data`` registers, where the
  views read +17.4 ps. The other five mode and corner sessions pass, and the damaged inputs
  fail. The cause is in the partition's views: their input checks left out the partition's
  derates and the data pin's slew (``runs/v01_view_checks.rst``). With the views of commit
  ``8e53bda`` the views session reads -30.3 ps on that path, so sign-off would now fail N01's
  top on setup too; N01's flow repaired against the former views. On T10 the check passes
  (+7.9 ps).

N01's ``make signoff`` ended on "16 passed, 4 failed". The four that failed are the top's sign-off,
flat timing, and the two clock tree checks. So ``make signoff`` from an empty build is not yet
shown to give SIGNOFF PASS for the top, nor clean flat timing. The partition's sign-off is shown.

A second make from an empty top build (run N02) was started on a clean clone at commit
``8e53bda``, with the corrected views. Its partition build was seeded from N01's, which is
identical to K07E2's. ``make`` then wrote the new views and ran the partition's sign-off again
(SIGNOFF PASS, 27 checks), and its own checks gave the same results as on K07E2. The top was
built from synthesis. At the tree stage it took 6,023 hold buffers, against N01's 5,434. The new
views' hold checks into the partitions read up to 17.6 ps above flat timing's (run record
*V01*). Its global route stage then went wrong. After routing, hold read -123.3 ps on 729 endpoints
(N01 -71.8 ps on 298), and the hold repair stopped after 5 buffers (RSZ-0064). The
incremental reroute took 40 minutes and ended with congestion, and the stage closed at setup
-264.1 ps and hold -97.6 ps (N01 -13.2 and -2.9 ps). The stage took 70 minutes; N01's took 14.
Its branch report shows the cause in the clock routing: the crossbar's first pair gate
reached 739.3 ps at SS after global routing, against 629.6 ps on N01, while the tree stage's
estimate had matched N01's. The clock nets detoured round an overflow beside SRAM banks 2 and
3, where N02's tree stage had put 2,935 hold buffers in one 50 um bin (N01 2,419), most on the
banks' write data pins. Detailed routing on that database would not have converged, so
N02 was stopped there, with no sign-off figures. The cause was one 16 ps balance pad on the
second pair gate, which also delayed the SRAM branch below it (banks 2 and 3 at 596.0 ps
against N01's 580.3 ps). Commit ``2463c27`` caps a gate's pads by its SRAM branch's room. Rerun
from N02's placed database through global route (N02B), banks 2 and 3 came to 579.9 ps, the
tree stage took 5,523 hold buffers, and global route ended without congestion at setup
-40.5 ps and hold -25.9 ps (N01 -13.2 and -2.9 ps). N02B was stopped there too.

A third make (run N03, ``runs/n03_clean_make.rst``) started on a clean clone at commit ``103eced``,
its partition build seeded from N02's. The top's databases came out identical to N02B's through
global route. The make stopped at the end of the top's first ECO stage on a fault of its own
make rule (mended in ``c84ba7a``), and went on in the same build from the second ECO stage. The
top took 4 h 24 min from synthesis to GDS. Its sign-off gives SIGNOFF FAIL on clocks (2 register
clock pins at 60.8 ps at TT, against 60) and electrical (``scan_out[14]``'s port buffer input at
340.8 ps, against 320), with 27 checks passing: setup +23.0 ps at SS, hold +0.3 ps at FF, IR
1.73%, 146.65 mW, drc, lvs and levels. Flat timing passes in both modes at every corner (setup
+23.1 ps at SS, hold +0.3 ps at FF). The own clock tree check fails at SS as listed
(clk_core 562.5 to 657.7 ps, skew 95.2 ps, now within 100), and the SLVT share, layout and
scan shift checks pass. Commit ``6ea3c72`` lowers the third ECO stage's thresholds for both misses.

N03B ran the third ECO stage of ``6ea3c72`` in N03's build (``make signoff`` at ``cd6bd0e``; only
that stage's inputs had changed). Sign-off gave SIGNOFF FAIL on three checks, each from the
stage's own fixes rather than its thresholds: hold -1.1 ps at FF on a scan link through a split
buffer, whose driver the stage had timed on the net's extraction from before the split; 4
splitter clock pins over 60 ps at TT on a leaf driven from 23 to 38 um away; and 327.2 ps at a
split buffer's input 80 um from an AND3x1. Commit ``fe25e74`` chains the splits, times the
changed nets from placement, splits slow clock leaves and holds the endpoints behind the
stage's cells to 30 ps; ``a5e3d9c`` mends a fault of its own (the estimator takes no source back
to none).

N03C ran that stage in the same build at ``a5e3d9c``, and **``make signoff`` gave SIGNOFF PASS for
the top** (29 checks; setup +16.7 ps at SS, hold +5.3 ps at FF, no slew pin over at any
corner) as it did for the partition. So a make from an empty top build is now shown to reach
sign-off's PASS on both levels, in one build whose stages ran at three commits: ``103eced`` to
the first ECO stage, ``c84ba7a`` for the second, and ``a5e3d9c`` for the third and after. The
top's own checks show two new misses: utilization 54.07% against 54%, and the clock tree at SS
(clk_core up to 687.9 ps, skew 125.2 ps) and at TT (skew 106.4 ps). The stage's chains took
1,131 BUFx12f cells (229 um2 more than N03B), and one of its leaf splits hung a crossbar leaf
and its copy from a BUFx4f balance buffer, 85.1 ps of delay at SS. Commit ``d09a6f3`` makes the
chain links BUFx4f, and ``a9b097a`` makes a buffer weaker than a BUFx12 that feeds a split leaf a
BUFx12f. Run N03D took both, in a copy of the same build on a clean clone at ``a9b097a``:
SIGNOFF PASS for the top (29 checks; setup +22.2 ps at SS, hold +6.8 ps at SS and +7.6 ps at
FF), utilization 53.98%, and clk_core 561.9 to 655.2 ps at SS with 93.3 ps of skew (TT and FF
pass). So the present flow's ``make signoff``, carried through one build, gives SIGNOFF PASS on
both levels with the layout check passing; the clock tree check still misses the SS insertion
targets, as listed in ``signoff/pending``.


Targets against results at T10
------------------------------


.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - measured
     - run
   * - setup at SS, func, sign-off extraction
     - WNS >= 0
     - rdc_chan +1.4 ps (TT and FF met); rdc_top +10.5 ps on the corrected views, +12.9 ps on register paths (T08E2 -2.4 ps on a regional clock-gate enable); flat over both levels +7.9 ps (T09 +13.5 ps); N01 -35.4 ps flat
     - K07E2, T10V, N01
   * - hold at SS, TT and FF, func and shift
     - >= 0
     - rdc_chan met (FF +5.6 ps); rdc_top met at every corner in both modes (FF +8.0 ps); flat over both levels +5.7 ps at FF
     - K07E2, T10V
   * - clk_core insertion and skew at every sink
     - 595 ps, 100 ps
     - rdc_chan alone 244.7 to 295.1 ps, 50.4 ps at SS; over the top 565.6 to 678.5 ps, skew 112.9 ps at SS (missed; TT and FF met; T09 564.2 to 677.9 ps, 113.7 ps), see ``runs/t08_top_trunk.rst``, ``runs/t08e3_top_eco3.rst`` and ``runs/t10_port_buffers.rst``
     - K07E2, T10
   * - clk_chN insertion and skew
     - 350 ps, 80 ps
     - the partition's own tree 272.2 to 350.1 ps, skew 77.8 ps at SS (0.1 ps over); with the top's port buffer, scan mux and pin buffer 359.5 to 437.8 ps at SS (missed; TT and FF met)
     - K07E2, T10
   * - clock slew
     - 60 ps (sign-off)
     - rdc_chan 57.2 ps at TT; rdc_top 47.6 ps (T08E2 69.4 ps on 2 splitter flop clock pins); port skew met
     - K07E2, T10
   * - data slew
     - Liberty's 320 ps
     - met at both levels, the top's worst 305.6 ps at SS (T08E2: 1 pin over at SS and 19 at FF)
     - K07E2, T10
   * - clk_core flops behind a regional gate
     - >= 85%
     - 99.5% (13,973 of 14,049, partitions included)
     - G01
   * - SLVT share of cells
     - <= 32%
     - rdc_chan 1.2%, rdc_top 0.7%
     - K07E2, T10
   * - utilization, partition (cells and taps over the core)
     - 58%
     - 56.47% of 17,492 um2 (K04E 58.71%)
     - K07E2
   * - utilization, top (cells, SRAMs, partitions over the core)
     - 54%
     - 53.93% of 167,524 um2
     - T10
   * - channel between partitions
     - <= 12 um
     - 10.0 um
     - T10
   * - port buffer by its pin (own layout check)
     - within the south strip's 6.24 um
     - every port buffered, the farthest 6.09 um from its pin (T09: 16 beyond, worst 7.13 um)
     - T10
   * - routing layers
     - M5 partition, M7 top
     - partition M2 to M5, top M2 to M7; 0 router violations at both levels
     - K07E2, T10
   * - DRC and LVS
     - no marker beyond a stock block's
     - drc, lvs and routing pass at both levels (the top's drc on the windows that the command samples)
     - K07E2, T10
   * - static IR drop
     - 3% (2.5% top, 0.5% partition)
     - rdc_chan 0.27% from its pins; rdc_top 1.70% (11.9 mV, VSS; VDD 1.55%) from the bumps of its 40 um checkerboard (T09 1.74%, A01 8.14%)
     - K07E2, T10
   * - power over the workload
     - recorded
     - rdc_chan 15.58 mW, 6.78 mW of it the clock network (K04E 16.84 mW, A01 13.07 mW); rdc_top 146.7 mW. The command puts 127.0 mW in its macro group and 19.7 mW in the top's own standard cells; its instance list gives the nine SRAMs' models 22.7 mW, and each partition counts with the 15.58 mW of its own run. These parts do not add up to the macro group, and the command's grouping was not traced further (earlier records called the 127.0 mW the SRAMs' alone, which the instance list contradicts)
     - K07E2, T10
   * - sustained read throughput, bench ``read_gbps``
     - >= 60 GB/s
     - 63.49 GB/s
     - A01
   * - read throughput at 110 ns, ``read_gbps_110``
     - recorded
     - 50.14 GB/s, 12.53 a channel, short of the 14 that 48 tags would give over the loaded latency alone, because each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns)
     - A01; a8ca997, ``make sim-turnaround``
   * - line leaves after its last fragment reaches the top, without contention
     - 8 core cycles
     - 7 cycles, every one of 249 judged lines over the twelve runs
     - a8ca997, ``make sim-monitors``
   * - coverage of lines and branches
     - >= 90%
     - 100% and 100%
     - A01
   * - mutants caught
     - 26 of 30, 14 of 20
     - 90% of the drawn mutants and 90% of the control mutants (rdc_top run)
     - A01
   * - cells per partition
     - estimate 23,000
     - 33,636 synthesized, 44,603 placed cells and taps in K07E2 at OUTSTANDING 48
     - K07E2
   * - cells at the top's own level
     - estimate 20,000
     - 24,086 synthesized (A01: 23,614 synthesized, 41,246 placed)
     - T10
   * - die outline of the top
     - 2.3:1, at most 173,500 um2
     - 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um
     - T10


Figures of A01 and earlier runs that this pass did not measure again stay as they were. The
partition's tree is in ``runs/k01_partition_gates.rst`` and ``runs/k07_partition_tree.rst``, its rebuild in
``runs/k04_partition_rebuild.rst``, the top's in ``runs/t05_top_closure.rst``, ``runs/t08_top_trunk.rst`` and
``runs/t08e3_top_eco3.rst`` (the third ECO stage, T09 and its hand-off) and ``runs/t10_port_buffers.rst`` (T10,
its hand-off, and the make from an empty build).

