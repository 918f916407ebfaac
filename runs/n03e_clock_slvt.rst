N03E: clock cells in SLVT, and the clock tree check timed flat
==============================================================

N03E is N03D's top with the fourth ECO stage of the top (``flow/top_eco4.tcl``), which gives
clock cells their SLVT twins. K07E3 is K07E2's partition with the partition's stage that does the
same for its clk_ch tree (``flow/chan_clock_slvt.tcl``). Both stages move no cell and change no
wire, since an SLVT cell has the same footprint and pins as its LVT or RVT twin; the last ECO
stage's routing and extraction stand, and only the GDS is written again.

Where the clock insertion went
------------------------------

The clock paths of N03D were read at SS with sign-off's extraction (``report_checks
-format full_clock_expanded``, and the arrivals at every register clock pin):

- Every clk_core sink sits behind the clock's port buffer (BUFx12f, LVT), its scan mux (AO22x2,
  RVT) and the root buffer (BUFx16f, LVT): 19.5, 38.1 and 29.4 ps, 94.4 ps at the root's output.
- The partition branches run from the gate cluster at the north edge (y = 271 um) down the spine
  and along the partitions' north edges (y = 129 um) to each partition's ``clk_core`` pin, 340
  to 410 um, through 4 to 7 BUFx12f repeaters. Partition 0's pin is reached at 384.3 ps,
  partition 3's at 366.1 ps.
- The last repeater drives the partition's clock input net, 19 to 20 fF inside the partition,
  in about 50 ps. The partition's own clock tree check times its registers from a BUFx4 driver
  on the same port, as its constraints give, which charges the same net again (43.6 ps early,
  51.2 ps late). The top's check added the two, so it read the partitions' registers 35 to 40 ps
  late.

Timed flat over both sign-off netlists (the top's and four copies of the partition's, each with
its SPEF), N03D's sinks read at SS:

.. list-table:: N03D at SS, flat against the former sum, ps
   :header-rows: 1

   * - sinks
     - sum of pin arrival and the partition's own insertion
     - flat
   * - clk_core, partition 0 to 3
     - 585.0 to 652.8
     - 544.9 to 612.9
   * - clk_core, all sinks
     - 561.9 to 655.2 (skew 93.3)
     - 544.9 to 655.2 (skew 110.3)
   * - clk_ch0 to clk_ch3
     - 359.7 to 437.6
     - 324.6 to 402.9

So flat, clk_core missed both its insertion and its skew target on N03D. Commit ``478b51f`` makes
the top's clock tree check take the partitions' registers from the flat timing sessions
(``scripts/flat_timing.tcl`` writes ``insertion.tsv`` in each func session), and
``check-clock-tree-top-damaged`` shows the check failing on flat figures with partition 2's
clk_core registers 100 ps later, and on none.

The fourth ECO stage
--------------------

``make eco4-rdc_top`` on N03D's third ECO database (commit ``3f596d9``; its log is
``build/rdc_top/eco4.rpt``), with the flow's extraction at SS:

- before: the top's latest clk_core sink 655.2 ps at ``u_split.iv_addr[15]_reg/CLK``, setup
  +22.2 ps, hold +6.8 ps;
- the roots of clk_core and clk_ch0 to clk_ch3 (port buffer, scan mux, root buffer: 15 cells) in
  SLVT: latest 634.0 ps, every sink 21 ps earlier;
- then 32 cells, each the deepest LVT or RVT buffer or gate on the latest sink's clock path:
  leaf buffers and balance buffers of the crossbar's write data in bank pair 0 (word gates
  ``_19591_`` and ``_19592_``), the splitter's late leaf (a BUFx4f balance buffer that drives
  38 fF with 129 ps of slew, and the BUFx16f leaf behind it), the two clock pin buffers of the
  third ECO stage, and four word gates (ICGx1). Latest 586.4 ps at
  ``u_xbar.wr_data[274]_reg/CLK``, setup +22.2 ps and hold +6.8 ps.

The makes below did not run the stage again, since its inputs' content was unchanged.

N03E: make signoff
------------------

``SIGNOFF_RECORD=1 make signoff`` ran at commit ``d092868`` in a copy of N03D's build
(``build`` pointing to it). The top's final database, GDS and picture had been made from the
fourth ECO stage's database by the first make in that build (at ``3f596d9``, see below), and
nothing in the flow ran again; then both sign-offs and every own check ran. It ended on
"19 passed, 2 failed".

- Partition (K07E2's database): SIGNOFF PASS, 27 checks. Its own checks as on K07E2: the clock
  tree check fails by 0.1 ps at SS (clk_ch 272.2 to 350.1 ps), and the SLVT share (1.2%),
  layout, scan shift, reset and damaged-input checks pass.
- Top: SIGNOFF PASS, 29 checks. Setup +22.2 ps at SS, hold +6.8 ps at SS, +8.5 ps at TT and
  +7.7 ps at FF (in both modes), clock slew 38.9 ps at TT, data slew at most 306.9 ps (FF), IR
  drop 1.58% on VDD and 1.74% on VSS, 146.85 mW.
- Against N03D's sign-off: register setup and hold moved by at most 0.5 ps in func at every
  corner but for setup at TT (+5.8 ps); the host outputs' hold went from +52.9 to +33.8 ps at SS
  (their registers launch 21 ps earlier against the controller's clock, whose latency is fixed);
  shift setup gained 27.9 ps at SS.
- Flat timing passes in both modes at every corner: setup +22.2 ps at SS, hold +2.1, +5.3 and
  +5.1 ps at SS, TT and FF in func. Its damaged inputs fail.
- The top's clock tree check: clk_core meets its targets at every corner; clk_chN misses at SS.

  .. list-table:: N03E, all sinks of each clock, partitions timed flat, ps
     :header-rows: 1

     * - clock
       - SS
       - TT
       - FF
     * - clk_core (14,059 sinks)
       - 523.7 to 591.7 (68.0)
       - 396.8 to 456.0 (59.2)
       - 320.1 to 381.0 (60.9)
     * - clk_ch0 (14,595 sinks; the others within 0.6 ps)
       - 303.7 to 381.7 (78.0)
       - 234.6 to 294.7 (60.1)
       - 196.2 to 247.0 (50.8)

  The latest clk_core sinks at SS are partition 0's (591.7 ps) and the crossbar's write data in
  bank pair 0 (586.4 ps).
- Utilization 53.98% (the layout check passes, port buffers within 6.09 um), SLVT share 0.9%,
  scan shift through all 28 chains of the routed netlist.

Worst paths of N03E's sign-off (``timing/func/SS/setup.rpt``; the trunk's balance buffers and
tree buffers left out, times in ns):

.. code-block:: text

   setup, func, SS: u_pick.rd_slot_q[1]_reg to the picker's slot gate _35972_/ENA
     0.0715 ^ clk_core_root/Y (BUFx16f_ASAP7_75t_SL)
     0.5984 ^ u_pick.rd_slot_q[1]_reg/CLK (SDFHx1_ASAP7_75t_SL)
     0.6713 v u_pick.rd_slot_q[1]_reg/QN
     ...      15 gates
     1.3090 ^ _23448_/Y (AND2x4_ASAP7_75t_L)       fanout 18
     1.3125 ^ _35972_/ENA (ICGx1_ASAP7_75t_R)      data arrival
     1.3773   capture clock at the gate; 1.3347 required after 30 ps of uncertainty and the
              gate's setup, with 62.3 ps of pessimism removed
     slack +0.0222 (MET)

   hold, func, SS: u_chan2/fill_data[106] to u_xbar.wr_data[1130]_reg/D, +0.0068
   hold, func, FF: u_chan2/fill_data[193] to u_xbar.wr_data[1217]_reg/D, +0.0077

The layout picture is ``img/rdc_top_n03e.png`` (the same placement and wiring as N03D's).

Release 1.4: after the record's commit (``3296d46``), ``signoff run signoff/rdc_chan.toml
--release`` and then ``signoff run signoff/rdc_top.toml --release`` gave SIGNOFF PASS with 28
and 30 checks (lock, record and, at the top, levels among them). ``make handoff
HANDOFF_RUN=N03E`` at ``3296d46`` with a clean tree built 27 files (1.1 GB); their readback
equals sign-off's worst slack at every level, mode and corner (0.0 ps apart), the owner's reading
passes at SS, TT and FF, and ``make handoff-damaged`` fails on all three damaged copies.

Faults of the make met on the way
---------------------------------

- The first make at ``3f596d9`` killed one of the partition sign-off's routing tiles (openroad
  exited with -9, out of memory): six single-corner timing sessions and a partition trial ran
  beside both sign-offs. Its routing check failed, and so did the top's levels check, which
  needs the partition's verdict. No trial ran beside the later makes.
- Flat timing wrote the insertion in shift mode too, where the clocks reach no register, and
  every shift session failed on it. Commit ``a1b740c`` writes it in func alone.
- In the second make the top's sign-off started beside the partition's, once the top had
  nothing to build: it found no verdict of the partition on its GDS (levels failed) and counted
  no partition power (84.5 mW). Commit ``d092868`` starts the top's sign-off once the
  partition's has ended. The make's script was also edited while it ran, and it stopped on a
  syntax error after flat timing; the third make, above, ran unedited.

K07E3: the partition's clk_ch tree in SLVT
------------------------------------------

``flow/chan_clock_slvt.tcl`` on K07E2's second ECO database, in a build of its own (a clone of
the flow with the stage, run with ``make final-rdc_chan``): 3,418 cells of the clk_ch tree took
their SLVT twins (LVT buffers, the RVT store gate copies ICGx3 and synthesis gates ICGx1), and
final, GDS and views were written again. The LEF abstract is byte for byte K07E2's.

- The partition's own clock tree check, with sign-off's extraction of K07E2 (its wires are
  unchanged): clk_ch 227.7 to 291.1 ps at SS with 63.4 ps of skew (K07E2 272.2 to 350.1 ps,
  77.8 ps), 178.0 to 230.3 ps at TT and 153.9 to 201.4 ps at FF; clk_core as before. Every item
  passes at every corner.
- Setup and hold in both modes at SS, TT and FF, timed by the flow's timer on the same
  extraction, equal K07E2's at the worst endpoints (setup +1.4 ps at SS, hold +5.6 ps at FF).
- ``signoff run signoff/rdc_chan.toml`` (not recorded): every check passes but record, whose
  power reads 16.97 mW against the 15.58 mW recorded for K07E2 (+9%, beyond the record's
  tolerance of 0.31 mW). The SLVT cells leak more, and the top would count each partition
  with the new figure.
- The views' clk_ch arrival at the registers, by which the top times the channel ports, moves
  from 278.6 to 229.9 ps at SS, 218.2 to 189.0 ps at TT and 184.4 to 168.4 ps at FF.
- N03E's routed top timed on K07E3's views (not built again, so not a result of ``make``): worst
  setup and hold in func at SS and FF unchanged (+22.2 and +6.8 ps at SS, +224.5 and +7.7 ps at
  FF). Timed flat over N03E's netlist and K07E3's (func, the flat timing script of commit
  ``a1b740c``), the channel registers read 260.6 to 324.6 ps at SS with 63.6 ps of skew
  (208.7 to 261.3 ps at TT, 182.1 to 229.9 ps at FF), within 350 and 80, clk_core as on N03E,
  and every clock's setup and hold pass at SS, TT and FF: clk_core setup +22.2 ps and hold
  +2.1 ps at SS as on N03E, the channel clocks' worst setup at SS +64.5 ps (N03E +29.2 ps) and
  their worst hold at FF +13.9 ps (N03E +12.1 ps).

The partition's stage is in the flow from commit ``7fc658e``. Since its views change, ``make``
builds the top again from its floorplan; that build has not yet been run.

N04: the top built again on K07E3 (stopped in the first ECO stage)
------------------------------------------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean clone at ``e5940ae``, its partition build seeded
from K07E3's (the partition's flow of ``7fc658e``, which ``make`` then left as it was but for the
GDS and picture, whose script is a dated input), and the top's build empty. The partition's
sign-off gave SIGNOFF PASS (26 checks; power 16.973 mW written to the clone's record). The top,
from synthesis, with the flow's parasitics:

- the tree stage took 5,476 hold buffers (N03 5,523); its branch report gives the partition's
  clk_core insertion as 232.3 ps at SS from its views, and clk_chN 318.6 to 319.2 ps at SS
  (pin 89.3 to 89.9 ps plus the partition's 229.3 ps);
- global route ended with no overflow, at setup -13.5 ps and hold -25.5 ps at SS (N02B and N03
  -40.5 and -25.9 ps), 1,088,656 um of wire;
- detailed route ended with 0 violations after about 45 minutes;
- ahead of the first ECO stage's repair: setup -15.3 ps (2 endpoints) and hold -0.8 ps (1) at
  SS, -4.0 (9) and -6.7 ps (6) at TT, -52.5 (56) and -16.1 ps (36) at FF, and 147, 74 and 110
  slew pins (N03: -8.3 and -12.3 ps at SS, -6.2 and -22.6 ps at FF). The FF setup misses were
  not read: they are the first thing to trace.

The make was stopped in the first ECO stage, so N04 had no sign-off figures at the end of that
session. It was resumed in the same build, and it and N04B are recorded in the run record *N04:
the top built again on K07E3's partition*: the FF setup misses are the host clock's slow latency in the flow's
two-corner sessions, and sign-off passes them.
