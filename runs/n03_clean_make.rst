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
  no file (commit ``c84ba7a`` mends the make rule; see the design review). The make was
  stopped, the clone moved on to ``c84ba7a``, which changes only that rule, and
  ``SIGNOFF_RECORD=1 make signoff`` started again in the same build. It took the first ECO
  stage's database as made and went on from the second ECO stage; the partition's sign-off and
  own checks ran again and gave the same verdicts.

- The second ECO stage ended at setup +15.8 ps and hold +15.0 ps at SS, +36.4 and +16.2 ps at
  TT, and -4.3 ps (12 endpoints) and +9.7 ps at FF, with the flow's parasitics. The FF setup
  misses are port paths: ``rsp_ready`` into ``u_pick.rsp_q`` (-4.3 ps) and one output,
  ``req_ready`` (-2.6 ps).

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
