Runs
====

Every figure in the README and the documents names one of these runs.
Timing is at SS (0.63 V, 100 C) with the level's func SDC, 5% OCV derates and the specified
uncertainty: with ideal clocks after placement, with the flow's parasitics after the tree and
global route, and from the sign-off command's own extraction where a run reached it (F01, F02).
Hold, overflow and DRC are blank where the stage reached has no clock tree or routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - decided
   * - S01
     - both
     - synthesis
     -
     -
     -
     -
     -
     - rdc_chan 6,698 um2 (33,133 cells), rdc_top 15,882 um2 with SRAMs (23,069 cells)
     - OUTSTANDING stays 48 (:doc:`s01_sizing`)
   * - P02
     - rdc_chan
     - detailed placement
     - clk_core -80.2, clk_ch +56.0
     - -2,498.8 (51 endpoints)
     - not run
     - not run
     - not run
     - 53.8%
     - register ``rst_core_n`` at the pin (:doc:`p02_reset_pin`)
   * - P03
     - rdc_chan
     - detailed placement
     - clk_core +60.4, clk_ch +22.2
     - 0
     - not run
     - not run
     - not run
     - 8,100 um2 of cells, 53.8% of 15,048 um2
     - trial netlist placed within the period
   * - P04
     - rdc_top
     - detailed placement
     - clk_core +64.7, clk_ch0 to 3 +375.1, hclk +578.4, clk_host +300.5
     - 0
     - not run
     - not run
     - not run
     - 4,653 um2 of cells and 75,069 um2 of macros, 54.0% of 147,537 um2
     - trial top placed within the period
   * - C01
     - rdc_chan
     - scan stitch and clock tree
     - setup SS clk_core -52.4, clk_ch +4.5
     - -73.8
     - met at SS and FF (+24.2 and +5.5 on clk_ch)
     - not run
     - not run
     - 63.7%
     - reorder chains by leaf clock net before hold repair (:doc:`c01_partition_tree`)
   * - R01
     - rdc_chan
     - global route
     - setup SS clk_core -75.0, clk_ch -6.7
     - -88.7 and -7.6
     - SS -59.9, FF -77.2 (267 endpoints)
     - none
     - not run
     - 64.5%
     - detailed routing not started; ``fill_ready`` gate enable and clk_ch skew are the next work
   * - R02
     - rdc_chan
     - global route, outline 141.8 x 118.3 um, fill register without a clock gate
     - setup SS clk_core -11.5, clk_ch -16.0
     - -482.5 and -31.2
     - SS -46.6, FF -94.9 (450 endpoints)
     - none
     - not run
     - 57.8%
     - branch nets behind gates unbuffered (:doc:`r02_partition_retry`)
   * - R03
     - rdc_chan
     - global route, tree buffered every 60 um with level balancing
     - setup SS clk_core -24.8, clk_ch +3.6
     - -1,295.8
     - SS -43.0, FF -67.1 (684 endpoints)
     - none
     - not run
     - 59.0%
     - kept and routed; clk_ch spread 145 ps remains (:doc:`r02_partition_retry`)
   * - R04
     - rdc_chan
     - global route, R03 with ``repair_clock_nets -max_wire_length 60``
     - setup SS clk_core -20.7, clk_ch -16.9
     - -2,161.5 and -85.1
     - SS -47.5, FF -71.7
     - none
     - not run
     - 58.9%
     - worse than R03, not kept
   * - F01
     - rdc_chan
     - detailed route of R03, GDS, full sign-off
     - setup SS -25.5 (180 endpoints)
     - -1,837
     - FF -64.0 (640), shift SS -263.2
     - none
     - 0 (router and deck)
     - 59.05%
     - SIGNOFF FAIL, 20 checks pass; fixes listed in :doc:`f01_partition_signoff`
   * - F02
     - rdc_chan
     - outline 143.5 x 119.9 um, port buffers, slew repair at global route, detailed route, GDS,
       full sign-off
     - setup SS -75.6 (4 endpoints), TT and FF met
     - -139.3
     - FF -64.7 (396), SS -34.0 (23)
     - none
     - 0 (router and deck)
     - 57.5%
     - SIGNOFF FAIL, 23 checks pass; slack, clocks and electrical pending
       (:doc:`f01_partition_signoff`)
   * - T00
     - rdc_top
     - scan, planned tree, global and detailed route, GDS, on the views before F02; part of sign-off
     - setup SS clk_core -11.4; channel ports -454.9 from the clock edge
     - -18.1 (clk_core)
     - SS -317.1 (channel and scan ports), clk_core -14.6
     - none
     - 0 router violations; deck not run
     - 55.0%
     - net renaming, port buffers and channel port references needed (:doc:`t00_top_first_route`)
   * - T01
     - rdc_top
     - rerun on the F02 views: floorplan, scan, tree and global route; detailed routing started
       when the pass ended
     - -133.7 after global route (the flow's two-corner session)
     -
     - -42.5 (same session, no hold repair)
     - none
     - not run
     - 54% at the floorplan, 55% after global route
     - die 618.35 x 271.08 um, core 614.0 x 266.8 um; hold repair at global route switched off
   * - T02
     - rdc_top
     - T01 with partition-referenced channel ports, port buffers and ``scan_mode`` buffered;
       cut in detailed routing by the end of the session
     - -116.5 after global route (the flow's two-corner session), ``scan_out[4]``
     - -333.6 (20 endpoints)
     - -48.2 (same session, no hold repair)
     - none (11.7%)
     - 15,630 router violations after its first iteration
     - 55%
     - clk_ch0's mux off its line to the partition pin (:doc:`t02_top_rerun`)
   * - A01
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, full sign-off of each, own
       checks, flat timing
     - rdc_chan -75.6 (4 endpoints); rdc_top -6.9 (2 endpoints), -28.4 flat
     - rdc_chan -139.3; rdc_top -7.1
     - rdc_chan FF -64.7 (396); rdc_top SS -31.3 (17), FF -49.2 (144)
     - none (top 11.7%)
     - 0 router violations at both levels; rdc_chan deck 0; rdc_top see the record
     - rdc_chan 57.5%, rdc_top 54.96%
     - rdc_chan SIGNOFF OPEN (23 pass); rdc_top SIGNOFF FAIL, then structure, crossings, lvs and
       power pass on reruns with the configuration corrected; 15 of 20 steps pass
       (:doc:`a01_end_to_end`)
   * - A02
     - rdc_top
     - full ``signoff run`` on A01's layout with the corrected configuration
     - -6.9 (2 endpoints)
     - -7.1
     - SS -31.3 (17), FF -49.2 (144)
     -
     - deck: no marker beyond a stock block's rules on 348 sampled windows
     - 54.96%
     - SIGNOFF OPEN, 23 checks pass; rtl, ir, slack, clocks, electrical and levels open
       (:doc:`a01_end_to_end`)
   * - K01
     - rdc_chan
     - A01's scan netlist with a copy of each store gate in every 36 x 30 um region; GDS and full
       sign-off
     - -23.3 (13 endpoints)
     - -138.7
     - FF -8.0 (14)
     - none
     - 0 router violations; deck 0
     - 58.14%
     - clk_ch 269.6 to 342.8 ps, skew 73.3 ps; clock slew met (:doc:`k01_partition_gates`)
   * - K02
     - rdc_chan
     - K01 with gates of up to 24 registers driving them directly; stopped at global route
     - -105.0 before repair (flow's two-corner session)
     -
     - -149.2 on 13,337 endpoints before repair
     - none
     -
     -
     - direct drive not kept (:doc:`k01_partition_gates`)
   * - K03
     - rdc_chan
     - K01 with chains ordered by clock arrival; stopped at global route
     - -154.0 before repair (same session)
     -
     - -185.5 before repair
     - none
     -
     - 58%
     - ordering not kept (:doc:`k01_partition_gates`)
   * - D01
     - rdc_chan
     - global placement at a density of 0.56
     -
     -
     -
     -
     -
     -
     - wire length +9.4%, store gate spans +4%; density stays 0.66 (design review)
   * - K01E
     - rdc_chan
     - post-route ECO stage on K01, full sign-off
     - -22.8 (10 endpoints)
     - -126.2
     - FF -2.4 (1)
     - none
     - 0 router violations; deck 0
     - 58.61%
     - SIGNOFF OPEN: every check but slack passes (record aside); IR 0.31%, 16.29 mW
       (:doc:`k01_partition_gates`)
   * - T04
     - rdc_top
     - the top's fixes on A01's partition views, to global route
     - -80.5 before repair (flow's two-corner session)
     -
     - -83.2 (no hold repair)
     - none (11.5%)
     -
     - 54%
     - outline, port buffers and tie cells checked; chain ordering by arrival not kept
       (:doc:`t05_top_closure`)
   * - T05
     - rdc_top
     - synthesis to GDS on K01's views, hold repair at global route; full sign-off with K01E
     - -8.2 (2 endpoints); output ``scan_out[5]`` -3.8
     - -10.9
     - TT -0.7 (1), FF -12.8 (21)
     - none (11.5%)
     - 0 router violations
     - 53.87%
     - see :doc:`t05_top_closure`
   * - E01
     - both
     - early sign-off on the placed partition and the top's netlist
     -
     -
     -
     -
     -
     -
     - lock, sdc, constrained and exceptions pass at both levels, and placement (taps) in the partition
   * - G01
     - both
     - ``make check-gated-share`` on the databases of P03 and P04
     -
     -
     -
     -
     -
     -
     - 13,973 of 14,049 clk_core flops behind a regional gate (99.5%); the 76 others are the
       enable registers and synchronizers on the ungated branch
   * - B01
     - rdc_top
     - bench, twelve runs on RTL
     -
     -
     -
     -
     -
     -
     - all runs pass; ``read_gbps`` 63.49, ``read_gbps_110`` 50.14
   * - M01
     - rdc_top
     - mutants
     -
     -
     -
     -
     -
     -
     - 24 of 30 caught at first, 26 of 30 and 17 of 20 after two sharper tests, 27 of 30 and
       18 of 20 once the protocol-model cases were in the bench (:doc:`m01_mutants`)
   * - K04
     - rdc_chan
     - floorplan to detailed route (flow of f07294b, whose early-launch step moved no register):
       core 0.54 um inside the unchanged die, pins from K01E's map, scan inputs buffered
     - -23.9 (64 endpoints) before the ECO, flow's extraction
     -
     - FF -21.4 (201)
     - none
     - 0 router violations
     - 10,169 um2 at global route
     - store gate enables met (+16.5 ps); see :doc:`k04_partition_rebuild`
   * - K04E
     - rdc_chan
     - both ECO stages on K04 (eco at 3bf2948, eco2 at 9ff8f59), full sign-off with ``--record``
     - -17.1 (94 endpoints, clk_core input ports)
     - -529.8
     - met (FF +10.5)
     - none
     - 0 router violations; deck passes
     - 58.71%
     - SIGNOFF FAIL on slack only (26 checks pass; a stale pending row for hold counted as a
       failure); IR 0.31%, clock slew 47.8 ps at TT, 16.84 mW; clk_ch 278.7 to 369.3 ps, skew
       90.6 ps at SS (:doc:`k04_partition_rebuild`)
   * - K04E2
     - rdc_chan
     - second ECO stage run again on K04's first-stage database, with the parasitics read ahead
       of the constraints (3f75a3b's ECO)
     - -11.0 (37 endpoints, clk_core input ports), the ECO's count and sign-off's slack check alike
     - -200.1
     - met
     - none
     - 0 router violations
     -
     - sign-off's slack check OPEN; the rest of that run had not finished at the close
       (:doc:`k04_partition_rebuild`)
   * - T06
     - rdc_top
     - tree on T05's placement with BUFx16f every 120 um on the partition branches, stopped after
       the tree
     -
     -
     -
     -
     -
     -
     - outer partition's latest sink 587.2 ps against 596.7 before balancing; not kept
   * - T05E
     - rdc_top
     - T05's routed top with its supply vias moved onto K04's straps, first ECO stage on views
       written from K04's first ECO stage (the second was running when this pass closed)
     - -32.4 (42 endpoints), flow's extraction
     -
     - FF -11.7 (4), TT -4.3 (3)
     - none
     - 0 router violations
     -
     - not signed off; see :doc:`k04_partition_rebuild`
   * - K05
     - rdc_chan
     - synthesis to detailed route with the flow of 07604ff; its first ECO stage was stopped during
       routing for K06
     - -40.6 (116 endpoints) before the ECO, flow's extraction
     -
     - FF -21.4 (200)
     - none
     - 0 router violations
     - 58.1% at global route
     - tree stage at SS (placement's estimate): clk_ch 310.9 to 393.0 ps, skew 82.1 ps
       (:doc:`k07_partition_tree`)
   * - K06
     - rdc_chan
     - K05's scan netlist, leaf clusters on BUFx8 and gates driving their branch buffers; stopped
       at global route for K07
     -
     -
     -
     -
     -
     - 55.5% after the tree
     - tree stage at SS: clk_ch 323.4 to 377.7 ps, skew 54.2 ps
   * - K07
     - rdc_chan
     - K06 with synthesis's ICGx1 gates sized to ICGx3 ahead of the tree (e3d93ac), tree to
       detailed route
     - -15.0 (7 endpoints) before the ECO, flow's extraction
     -
     - SS -5.7 (1), FF +0.5
     - none
     - 0 router violations
     - 56.0% at global route
     - tree stage at SS: clk_ch 323.4 to 370.5 ps, skew 47.0 ps
   * - K07E
     - rdc_chan
     - first ECO stage on K07 (+0.8 ps at SS), second with nothing to repair; sign-off
     - +1.4
     - 0
     - met (FF +5.6)
     - none
     - sign-off's routing and drc fail: the second stage's database had lost the router's patches
     - 56.47%
     - SIGNOFF FAIL on routing, drc and lvs; 23 checks pass (:doc:`k07_partition_tree`)
   * - K07E2
     - rdc_chan
     - K07E with the second stage passing its input on as a file (6da8f66); final, views and
       sign-off with ``--record``
     - +1.4
     - 0
     - met (FF +5.6)
     - none
     - 0 router violations; routing, drc and lvs pass
     - 56.47%
     - SIGNOFF PASS (26 checks); IR 0.27%, 15.58 mW, clock slew 57.2 ps at TT; own clock tree
       check 0.1 ps over at SS (:doc:`k07_partition_tree`)
   * - T07
     - rdc_top
     - synthesis to global route on views written from K05's routed database, T05's tree
       settings; stopped in global route, whose hold repair had run over an hour
     -
     -
     -
     -
     -
     -
     - tree stage at SS (estimate on M5): clk_core sinks 566.7 to 612.8 ps
       (:doc:`t08_top_trunk`)
   * - T08
     - rdc_top
     - T07's placement, regional gates as ICGx5, clock nets on M6 and M7 with the tree estimated
       on M6; tree to detailed route
     - -36.6 (52 endpoints), flow's extraction
     - -1150.3
     - SS -14.4 (2), FF -22.3 (3)
     - none
     - 0 router violations
     -
     - clk_core 559.2 to 662.1 ps at SS, skew 102.9 ps (own check on the route stage)
   * - T08E
     - rdc_top
     - first ECO stage of T08 on K07E2's views, final from it; sign-off of parasitics, slack,
       clocks, electrical, corners, ir, levels and power; own checks and flat timing
     - -72.5 (239 endpoints, rsp_ready into the response register)
     -
     - FF -5.3 (4)
     - none
     - 0 router violations
     - 53.93%
     - levels, IR (1.72%), power (146.7 mW) pass; clk_core 557.1 to 658.1 ps at SS, skew
       101.0 ps; drc, lvs and routing not run (:doc:`t08_top_trunk`)
   * - T08E2
     - rdc_top
     - second ECO stage of T08 on K07E2's views, final, GDS; sign-off of parasitics, slack, clocks,
       electrical, corners, ir, levels and power
     - -2.4 (1 endpoint, partition 0's issue_ready into a regional gate enable)
     - -2.4
     - met
     - none
     - 0 router violations
     - 53.94%
     - levels, IR (1.72%), power (146.7 mW), hold pass; clock slew 69.4 ps on 2 pins, data slew
       1 pin at SS and 19 at FF (:doc:`t08_top_trunk`)
   * - K08
     - rdc_chan
     - K07's scan netlist, the gates that drive their branches as ICGx5 (67ac0d8, reverted after
       this run); tree to detailed route
     - -29.7 (23 endpoints) before the ECO, flow's extraction
     -
     - met
     - none
     - 0 router violations
     -
     - clk_ch 260.8 to 317.6 ps at SS, skew 56.8 ps after detailed routing
   * - K08E2
     - rdc_chan
     - both ECO stages on K08, final, views; sign-off stopped after its slack check
     - -12.6 (6 endpoints, store gate enables)
     - -35.7
     - met
     - none
     - 0 router violations
     -
     - every own clock tree check passes (clk_ch 260.1 to 317.2 ps at SS, skew 57.1 ps);
       sign-off's slack fails, so K07E2 stays the partition (:doc:`k07_partition_tree`)
   * - T08E3A
     - rdc_top
     - third ECO stage on T08E2, with the stage's repair_design after the fixes; final, GDS;
       sign-off stopped in its drc check
     - met at SS
     - 0
     - FF -1.0 (1, a scan input behind a buffered clock)
     - none
     - 0 router violations
     -
     - setup and clock slew pass; data slew 49 pins at SS, up to 438 ps on crossbar scan enable
       pins that repair_design had rebuffered (:doc:`t08e3_top_eco3`)
   * - T08E3B
     - rdc_top
     - third ECO stage on T08E2 without repair_design; flow's extraction only
     - +7.8
     - 0
     - met
     - none
     - 0 router violations
     -
     - its splits moved only loads without bus brackets in their names; 22 slew pins at SS
   * - T08E3
     - rdc_top
     - the committed third ECO stage on T08E2; final, GDS; sign-off stopped in its drc check
     - met at SS
     - 0
     - met
     - none
     - 0 router violations
     -
     - setup, hold, clock slew, lvs, sdc, constrained, exceptions pass; data slew 20 pins at SS
       and 35 at FF (up to 345.8 ps), all lengthened by the last reroute
   * - T09
     - rdc_top
     - ``make final-rdc_top`` from synthesis to GDS on K07E2's views, three ECO stages
       (commit 1eda972); sign-off
     - +10.5 at SS (sign-off)
     - 0
     - FF +6.5 (sign-off)
     - none
     - 0 router violations
     - 53.93%
     - SIGNOFF PASS, 29 checks, and 30 with ``--release``; IR 1.74%, 146.7 mW, clock slew
       47.6 ps; flat timing passes; own clock tree check clk_core 564.2 to 677.9 ps at SS, skew
       113.7 ps (:doc:`t08e3_top_eco3`)
   * - T10
     - rdc_top
     - T09's stages through eco2, then the third ECO stage of commit 8c3cd2b (far port buffers
       placed by the stage), final, GDS; sign-off
     - +10.5 at SS (sign-off)
     - 0
     - FF +8.0 (sign-off)
     - none
     - 0 router violations
     - 53.93%
     - SIGNOFF PASS, 29 checks, and 30 with ``--release``; IR 1.70%, 146.7 mW, clock slew
       47.6 ps; layout check passes (port buffers within 6.09 um); flat timing passes; own clock
       tree check clk_core 565.6 to 678.5 ps at SS, skew 112.9 ps (:doc:`t10_port_buffers`)
   * - N01
     - both
     - ``make signoff`` from an empty build on a clean clone (commits 9e19c2c, then 8c3cd2b)
     - rdc_chan +1.4 at SS, rdc_top +17.4 at SS (sign-off)
     - 0
     - rdc_chan FF +5.6, rdc_top FF +10.8 (sign-off)
     - none
     - 0 router violations
     - 53.90% (top)
     - the partition identical to K07E2 byte for byte and SIGNOFF PASS again; the top identical
       to T09 up to placement, then different from its clock tree stage on; its sign-off FAIL on
       clocks alone (3 clock pins up to 63.49 ps at TT against 60), the cause mended in commit
       3d6f323 and not yet run again (:doc:`t10_port_buffers`)
   * - V01
     - both
     - the partition's views written again with grown input checks (commit 8e53bda); the views
       sessions of the flat timing check on N01's and T10's kept sign-off data
     - views session at func SS: N01 -30.3 (flat -35.4, former views +17.4)
     -
     -
     -
     -
     -
     - top-to-partition setup at SS within -17.7 to +1.5 ps of flat timing, from -60.7 to -39.6
       (:doc:`v01_view_checks`)
   * - T10V
     - rdc_top
     - T10's databases, signed off on the views of V01
     - +10.5 at SS (sign-off), +12.9 on register paths
     - 0
     - FF +8.0 (sign-off)
     - none
     - 0 router violations
     - 53.93%
     - SIGNOFF PASS, 29 checks, and 30 with ``--release``; flat timing passes (+7.9 ps at SS);
       hand-off ``HANDOFF_RUN=T10V`` reads back 0.0 ps from sign-off (:doc:`v01_view_checks`)
   * - N02
     - both
     - ``make signoff`` on a clean clone at commit 8e53bda, the partition's build seeded from N01
     - rdc_top -264.1 at global route
     -
     -
     -
     -
     -
     - the partition's views written anew and its sign-off PASS again; the top built from
       synthesis through global route, which left setup -264.1 ps, hold -97.6 ps and congestion
       after its hold repair stopped (RSZ-0064); stopped before detailed routing
       (:doc:`v01_view_checks`)
   * - N02B
     - rdc_top
     - N02's placed database, the tree and global route stages again with the clock balance of
       commit 2463c27
     - -40.5 at global route
     -
     - -25.9 at global route
     - none
     -
     -
     - banks 2 and 3 clocked at 579.9 ps at SS (N02 596.0), 5,523 hold buffers at the tree (N02
       6,023); stopped after global route (:doc:`v01_view_checks`)
   * - E01, E02
     - rdc_top
     - N02B's placed database, the tree and global route stages with a tree clustering option
       each (E01 ``-sink_clustering_max_diameter 25``; E02 also ``-sink_clustering_size 10`` at
       20 um)
     - E01 -4.7 at global route
     -
     - E01 -17.9 at global route
     - none
     -
     -
     - neither kept the crossbar's clock leaves short; 10,424 and 10,172 hold buffers at the
       tree (N02B 5,523); not taken into the flow (:doc:`n03_clean_make`)
   * - N03
     - both
     - ``make signoff`` on a clean clone at commit ``103eced``, the partition's build seeded
       from N02; restarted at ``c84ba7a`` after the first top ECO stage's make rule failed
     - rdc_top +23.0 at SS (sign-off)
     - 0
     - rdc_top FF +0.3 (sign-off)
     - none
     - 0 router violations
     - 53.94% (top)
     - the partition's sign-off PASS again; the top identical to N02B through global route; its
       sign-off FAIL on clocks (2 pins, 60.8 ps at TT against 60) and electrical (1 pin,
       340.8 ps against 320), both lengthened by the third ECO stage's reroute; thresholds of
       commit ``6ea3c72`` not yet run (:doc:`n03_clean_make`)
   * - N03B
     - rdc_top
     - N03's build, ``make signoff`` at ``cd6bd0e``: the third ECO stage of ``6ea3c72``, final,
       GDS and sign-off
     - +22.8 at SS (sign-off)
     - 0
     - FF -1.1 on 1 endpoint (sign-off)
     - none
     - 0 router violations
     -
     - sign-off FAIL on slack (hold, a scan link through a split buffer), clocks (4 pins, up to
       63.7 ps at TT) and electrical (1 pin, 327.2 ps), each from the stage's own fixes, which
       commit ``fe25e74`` mends; stopped in flat timing (:doc:`n03_clean_make`)
   * - N03C
     - both
     - N03's build, ``make signoff`` at ``a5e3d9c``: the third ECO stage, final, GDS, sign-off
       and own checks
     - rdc_top +16.7 at SS (sign-off)
     - 0
     - rdc_top FF +5.3 (sign-off)
     - none
     - 0 router violations
     - 54.07% (top)
     - sign-off PASS on both levels (top 29 checks); own checks miss utilization (54%) and the
       clock tree (clk_core up to 687.9 ps, skew 125.2 ps at SS and 106.4 ps at TT), both from
       the stage's new fixes; not released (:doc:`n03_clean_make`)
   * - N03D
     - rdc_top
     - N03's build copied, ``make signoff`` on a clean clone at ``a9b097a``: the third ECO
       stage, final, GDS, sign-off and own checks
     - +22.2 at SS (sign-off)
     - 0
     - SS +6.8, FF +7.6 (sign-off)
     - none
     - 0 router violations
     - 53.98% (top)
     - sign-off PASS (29 checks); layout check passes; clk_core 561.9 to 655.2 ps at SS, skew
       93.3 ps (TT and FF pass; timed flat 544.9 to 655.2 ps, skew 110.3 ps, run record *N03E*);
       Release 1.3 (:doc:`n03_clean_make`)
   * - N03E
     - both
     - N03D's build copied, ``make signoff`` at ``d092868``: the top's fourth ECO stage (clock
       cells in SLVT), final, GDS, sign-off and own checks
     - rdc_top +22.2 at SS (sign-off)
     - 0
     - SS +6.8, TT +8.5, FF +7.7 (sign-off)
     - none
     - 0 router violations
     - 53.98% (top)
     - sign-off PASS on both levels (top 29 checks, partition 27); clk_core 523.7 to 591.7 ps at
       SS, skew 68.0 ps, timed flat (met); clk_chN 303.7 to 382.3 ps (missed); Release 1.4
       (:doc:`n03e_clock_slvt`)
   * - K07E3
     - rdc_chan
     - K07E2's second ECO database in a build of its own: the clk_ch tree in SLVT, final, GDS,
       views and sign-off
     - +1.4 at SS (flow's timer)
     - 0
     - FF +5.6 (flow's timer)
     - none
     - 0 router violations (sign-off's routing check)
     - 56.47%
     - own clock tree check passes (clk_ch 227.7 to 291.1 ps at SS, skew 63.4 ps); sign-off
       passes every check but the record's power (16.97 mW against 15.58); the top not yet
       built on it (:doc:`n03e_clock_slvt`)
   * - N04
     - both
     - ``make signoff`` on a clean clone at ``e5940ae``, the partition seeded from K07E3: the
       top from synthesis to GDS, both sign-offs and own checks (stopped once in the first ECO
       stage and resumed in the same build)
     - rdc_top +9.1 at SS (sign-off); the flow's FF -52.5 after detailed route, the host's
       slow latency in a two-corner session
     - 0
     - SS +17.6, TT +13.4, FF +5.1 (sign-off)
     - none at global route
     - 0 router violations
     - 53.97% (top)
     - sign-off PASS on both levels (top 28 checks, partition 26); own checks 20 passed, 1
       failed: clk_core 529.5 to 607.1 ps at SS on partition 3's registers; clk_chN 260.4 to
       324.2 ps (met) (:doc:`n04_top_on_k07e3`)
   * - N04B
     - both
     - N04's build, ``make signoff`` at ``d93944a``: the fourth ECO stage again with the
       partitions' clk_core registers counted, final, GDS, sign-off and own checks
     - rdc_top +18.9 at SS (sign-off), flat +19.0
     - 0
     - SS +12.4, TT +13.1, FF +5.1 (sign-off); flat +8.4, +10.0, +5.1
     - none
     - 0 router violations
     - 53.97% (top)
     - sign-off PASS on both levels; own checks 21 passed, 0 failed: clk_core 529.5 to 589.3 ps
       at SS (skew 59.8), clk_chN 260.4 to 324.2 ps (skew 63.6); Release 1.5
       (:doc:`n04_top_on_k07e3`)

Pictures: ``img/rdc_top_place.png`` (P04), ``img/rdc_chan_place.png`` (P03),
``img/rdc_top_t00.png`` (T00), ``img/rdc_top_a01.png`` and ``img/rdc_chan_final.png`` (A01),
``img/rdc_chan_k07e2.png`` (K07E2), ``img/rdc_top_t08e2.png`` (T08E2), ``img/rdc_top_t09.png`` (T09), ``img/rdc_top_t10.png`` (T10), ``img/rdc_top_n03.png`` (N03), ``img/rdc_top_n03c.png`` (N03C), ``img/rdc_top_n03d.png`` (N03D), ``img/rdc_top_n03e.png`` (N03E),
``img/rdc_chan_k07e3.png`` (K07E3) and ``img/rdc_top_n04b.png`` (N04B),
drawn by
``flow/image.py`` from the placed and final DEFs. The pictures from A01 on leave fillers, decaps
and taps out; the earlier ones show them.
