V01: input checks of the partition's views, and T10 signed off on them
=======================================================================

Flat timing over N01's sign-off netlists failed at func SS by 35.4 ps on 206 endpoints, from
``u_pick.rd_slot_q[1]_reg`` into partition 3's ``u_done.fill_data`` registers, where the
partition's views and sign-off read +17.4 ps (run record *T10*, section on N01). This record
gives the cause, the change to the views, and T10 signed off again on the changed views
(run T10V). The sign-off command times the top through these views, so the fault bears on every
top sign-off before T10V.

Cause
-----

Read on N01's kept sign-off netlists and extraction, and on the partition's final database
(K07E2, which N01 rebuilt byte for byte), in sta sessions at SS:

- Flat, the path reaches the partition pin ``u_chan3/fill_ready`` with 122.3 ps of slew and
  takes 324.4 ps from the pin to the register's D pin. The capture clock takes 201.8 ps from
  the partition's ``clk_core`` pin to the register, and the library setup time is 24.1 ps, so
  the pin's setup requirement is 146.7 ps.
- The view gives the same check 90.8 ps at the pin's clock slew of 30 ps.
- The partition alone, with its sign-off constraints and the pin's input slew at 0, 40, 80, 122
  and 160 ps, reads the requirement growing by 24.0 ps from an ideal edge to 122 ps.
- With every derate at 1.0 and an ideal edge at the pin it reads 90.3 ps, the view's figure.
  With the constraints' derates (0.95 early, 1.05 late) it reads 115.4 ps at an ideal edge.

So OpenSTA's ``write_timing_model`` times the block without its derates and with an ideal edge
at each data pin, since the view is written without drivers; and Liberty applies no derate to
a timing check, so the top never adds them back. The derates account for about 25 ps of the
56 ps, the pin's slew for about 24 ps. The rest, about 7 ps, stays as the views' remaining
optimism on this path (below). Clocked outputs are not affected in the same way: the top
derates their arcs as cell delays, and flat timing reads them 4 to 16 ps better than the views.

Change
------

``flow/views.tcl`` and ``flow/views_arrival.tcl`` (commit ``8e53bda``, restructured in
``167c710`` with byte-identical partition views) now grow each input check of the models:

- For each clock pin slew of the views (10, 40, 80, 160 ps) and each data pin slew (10, 40,
  80, 160, 320 ps), the block is timed with its constraints' derates. Each data pin's paths to
  the clock it is not checked against are cut, and its worst setup and hold slack are read
  from the timing update. The pin's own launch arrival is taken out, since the constraints'
  input delays count from a register.
- The same reading without derates at an ideal edge gives the model's own figure. Each check
  becomes the model's figure plus the difference, in a table over the related and the
  constrained pin's transition.
- A pin that is checked against two clocks is searched once for each. This applies only to the
  top's four channel reset pins, which are checked against clk_core and their channel clock.

The top's hand-off views (``scripts/handoff.tcl``) had the same fault. They now get the same
growth over the data pin's slew, at the constraints' ideal clock edge.

Writing one corner's view took about 3 minutes, against 2 before.

Agreement with flat timing
--------------------------

The views sessions of the flat timing check were run again with the new views, on N01's kept
sign-off netlists and extraction and on T10's, and collated with the flat sessions of the same
data. The figures are difference = flat WNS less views WNS over the four partitions; a negative
figure means the views read more slack than flat.

While reading these, a fault of the flat check itself was found. With the partitions linked as
netlists, the check took a channel port clock's latency as the arrival at the two cells that
the partition's ``clk_ch`` pin drives, plus the views' mean from the pin. One of those cells
sits far along the pin's net, so the figure read 246.3 ps at FF on T10, where the mean arrival
measured on partition 0's 14,595 registers is 230.2 ps. Flat timing therefore read every
channel port's hold 16 ps better, and its setup 16 ps worse, than the constraints define them.
Commit ``31a1521`` measures the mean on the partition's registers in flat sessions; sessions
with the views keep the pin's arrival plus the views' mean (232.4 ps there). The last column is
T10V's flat timing with both changes.

.. list-table::
   :header-rows: 1

   * - path class, func
     - N01, former views
     - N01, new views
     - T10V, new views and flat latency
   * - SS setup, top into partition
     - -60.7 to -42.1 ps
     - -17.7 to -2.5 ps
     - -5.5 to +1.5 ps
   * - TT setup, top into partition
     - -50.6 to -39.5 ps
     - -17.5 to -17.4 ps
     - -5.5 to -1.9 ps
   * - FF setup, top into partition
     - -35.4 to -34.7 ps
     - -17.5 to -16.9 ps
     - -1.4 to -0.8 ps
   * - SS hold, top into partition
     - -10.8 to +1.0 ps
     - +3.8 to +17.6 ps
     - +3.0 to +4.1 ps
   * - FF hold, top into partition
     - not kept
     - +2.5 to +2.8 ps
     - +0.9 to +8.4 ps
   * - setup, partition to top, every corner
     - -2.4 to +15.9 ps
     - as before
     - -4.7 to +5.5 ps
   * - hold, partition to top, every corner
     - -10.8 to -2.3 ps
     - as before
     - -5.2 to -2.3 ps

The N01 columns carry the flat check's former latency, about 17 ps on the channel paths, which
were the worst at TT and FF. On N01 the views session at func SS now reads -30.3 ps, on
``u_pick.rd_slot_q[1]_reg`` into ``u_chan3/fill_ready``, against -35.4 ps flat (former views
+17.4 ps). That path is on clk_core, so the latency fix does not touch it. On T10V every flat
session passes, with +7.9 ps of setup at SS and +5.7 ps of hold at FF, as before.

What remains, and is not removed here:

- At SS, ``fill_ready`` into partition 3 reads 5.0 ps better through the views than flat,
  and a partition's outputs read up to 5.2 ps better for hold. Neither gap was traced.
- In shift mode the views read top-to-partition setup 183 to 279 ps better than flat, and
  partition-to-top setup 103 to 281 ps worse, as before this change. Shift hold from the top
  into a partition reads 7.8 ps better through the views. The views are written from the func
  constraints. Flat, the shift crossings keep at least 17.1 ps of hold (FF) and 234.6 ps of
  setup (SS).

T10V: T10 signed off on the new views
-------------------------------------

T10's databases, GDS and netlists are unchanged. Only the partition's views were written again
(``make views-rdc_chan``, commit ``8e53bda``). The top's own stages were not run again; their
outputs were re-dated after the views, so that ``make`` in that build treats them as current.
T10's ECO stages repaired against the former views.

- ``signoff run signoff/rdc_top.toml --record``: SIGNOFF PASS, 29 checks (lock, drc, lvs,
  mutants and levels included). The recorded figures are unchanged: setup +10.5 ps (SS,
  ``u_chan0/scan_out[4]`` to its port), hold +8.0 ps (FF). The register-to-register setup at func
  SS is now +12.9 ps, on ``u_pick.rd_slot_q[1]_reg`` into ``u_chan3/fill_ready``, the path that
  failed flat on N01.
- ``make flat-timing``: passes in both modes at SS, TT and FF, setup +7.9 ps at SS, hold
  +5.7 ps at FF, as on T10; run again at commit ``31a1521`` with the flat check's channel clock
  latency measured on the registers, with the same verdict and worst figures.
  ``make flat-timing-damaged`` fails on both damaged inputs, as it must.
- ``make handoff HANDOFF_RUN=T10V``: 27 files, built at commit ``a82c919`` with the README
  edited and not committed. The readback equals sign-off at every level, mode and corner
  (0.0 ps apart). The owner's reading passes at SS, TT and FF, and ``make handoff-damaged``
  fails on its three damaged copies. At FF, the owner's reading of the worst setup input
  through the top's grown views, ``rsp_ready``, is now 1.7 ps from the netlist's figure
  (226.8 against 228.5 ps; 26.9 ps on the former views). Its worst hold port is 2.8 ps from it
  (``ahb_haddr[9]``, 20.8 against 18.0 ps; on the former views ``ahb_haddr[3]``, 16.6 ps).

N02: a make from an empty top build on the new views
----------------------------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone at commit ``8e53bda``. Its partition
build was seeded from N01's, which is byte for byte K07E2's, to save the partition's 82
minutes; the top's build started empty.

- ``make`` wrote the partition's views anew, since their script had changed, and they came out
  equal to T10V's. The partition's sign-off gave SIGNOFF PASS (27 checks), and its own checks
  gave what they give on K07E2 (clock tree check 0.1 ps over at SS, the rest passing).
- The top was built from synthesis. After placement, with ideal clocks, clk_core read +8.1 ps,
  against +18.3 ps on N01. The tree stage inserted 6,023 hold buffers, against N01's 5,434.
  The new views' hold checks into the partitions read up to 17.6 ps above flat timing, mostly
  through the channel port clock's latency (above).
- The global route stage routed without overflow, after 20 extra iterations (N01 9), and then
  read setup -91.2 ps and hold -123.3 ps on 729 endpoints (N01 -79.8 and -71.8 ps on 298).
  Setup repair reached +0.1 ps. The hold repair stopped after 5 buffers with RSZ-0064 and left
  -57.3 ps (N01: 357 buffers, +10.0 ps). The worst hold endpoints were the crossbar's write data
  registers (``u_xbar.wr_data[274]_reg/D``).
- The incremental reroute after the repair spent 40 minutes in the maze router (read from a
  stack trace of the process) and ended with congestion. The stage closed at setup -264.1 ps
  and hold -97.6 ps (N01 -13.2 and -2.9 ps) and took 70 minutes, against N01's 14.
- The stage's clock branch report (``grt_branches.rpt``) shows where the tree went. At the
  tree stage, on the placement estimate, N02's clk_core sinks ran 567.3 to 603.6 ps at SS, as
  N01's did (567.5 to 603.5 ps). After global routing they ran 576.7 to 739.3 ps. The first
  crossbar pair gate's 528 registers reached up to 739.3 ps (N01 629.6 ps at the same stage),
  the second pair's 610.8 to 672.0 ps (N01 594.5 to 618.0 ps). A corner report on N02's
  database reads clk_core at SS from 345.1 to 735.5 ps over the top's 6,482 register sinks. So
  the global router lengthened the crossbar's clock nets, and their registers then clock late.
  That fits the hold misses at the crossbar's write data registers and the setup misses after.
  The router's 20 extra iterations point to congestion in the crossbar band, and its
  congestion report places the overflow at x = 222 to 247 um, y = 151 to 186 um.
- Counted on the tree stage's databases in bins of 50 um, N02 holds 10,422 hold buffers against
  N01's 9,789. 516 of the 633 more fall in the one bin at x = 200 to 250 um, y = 150 to 200 um
  (2,935 against 2,419), which holds the overflow. Followed to their first load, that bin's hold
  buffers serve the write data pins of SRAM banks 2 and 3 (``wd_in``): 1,377 of them on N02,
  898 on N01. So N02's tree set those banks' clock pins further from their write data registers'
  clock than N01's did, and the hold repair filled the gap with buffer chains at the SRAMs'
  pins. The partition views play no part in those paths. The difference between the two trees
  is the top flow's own lack of repeatability (design review).
- Detailed routing from that database would not have converged, so N02 was stopped at the
  start of detailed routing. It gives no sign-off figures.

N02B: the clock balance change, judged at global route
------------------------------------------------------

The tree stage's balance logs of N01 and N02 show where the SRAM branch went late. In the second
round both read ``clk_pair_1_sram`` (banks 2 and 3) at 582.6 ps against a target of about
579 ps. N02 read the second pair gate's registers at 563.8 ps (N01 575.1 ps), so it padded that
gate by one 16 ps unit. The pad sits ahead of the gate, so it delayed the SRAM branch under it
as well, to 596.0 ps. ``flow/top_balance.tcl`` (commit ``2463c27``) now gives a gate no more pads
than leave its SRAM branch within the tolerance (6 ps) of the target. The later rounds, which
pad register leaves, then bring the gate's registers up.

N02B reran N02's top from its placed database (the same synthesis, floorplan, placement and
scan, at the flow of 8e53bda with this change alone), through the tree and global route stages:

.. list-table::
   :header-rows: 1

   * - figure
     - N01
     - N02
     - N02B
   * - banks 2 and 3 clock at SS, tree stage
     - 580.3 ps
     - 596.0 ps
     - 579.9 ps
   * - second pair gate's registers at SS, tree stage
     - 570.7 to 587.2 ps
     - 571.6 to 583.5 ps
     - 569.3 to 584.1 ps
   * - hold buffers inserted at the tree stage
     - 5,434
     - 6,023
     - 5,523
   * - hold buffers in the bin beside banks 2 and 3
     - 2,419
     - 2,935
     - 2,496
   * - after global route: setup, hold at the flow's corners
     - -79.8, -71.8 ps
     - -91.2, -123.3 ps
     - -107.1, -57.7 ps
   * - hold endpoints the stage's repair found
     - 298
     - 729
     - 253
   * - stage's end: setup, hold
     - -13.2, -2.9 ps
     - -264.1, -97.6 ps
     - -40.5, -25.9 ps
   * - congestion at the stage's end
     - none
     - yes
     - none
   * - clk_core sinks at SS after global route
     - 578.3 to 674.2 ps
     - 576.7 to 739.3 ps
     - 578.5 to 667.9 ps
   * - stage time
     - 14 min
     - 70 min
     - 24 min

The failure mode of N02 is gone. N02B still ends the stage 27 ps of setup and 23 ps of hold
worse than N01: its hold repair stopped again with RSZ-0064, at -11.8 ps, and the first pair
gate's registers reach 667.9 ps (N01 629.6 ps). N02B was stopped after global route, since its
remaining stages (about 2.5 hours) and sign-off did not fit in the working session. It gives no
sign-off figures.
