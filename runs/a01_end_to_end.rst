A01: ``make signoff`` end to end from a clean checkout
=====================================================

A01 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of main, with an empty ``build/``.
It builds both levels to GDS, runs ``signoff run`` in full on each level, then runs every own
check and its damaged input, and flat timing over both sign-off netlists.

How it ran
----------

- The clone started at the commit that hashes the constraints' sourced files into the stage
  stamps. The partition was built from its RTL to GDS and views in 52 minutes. The partition's
  sign-off and own checks ran beside the top's flow.
- The top's tree then showed channel 0's scan mux off its line to the partition pin (see
  :doc:`t02_top_rerun`). The same stages, run in a second build folder with the mux and
  ``clk_chN_root`` placed on that line, gave +1.1 ps of setup after the tree instead of -71.7 ps.
  So the run was stopped during the top's global route, the fix was committed, and the clone was
  pulled to it.
  The same pull moved the damaged layout check, whose input is the top's final layout, out of the
  partition's lane. That lane had started it before any top layout existed, and it failed.
- ``make signoff`` then ran again in the same clone. The partition's stages were reused because
  the content of their inputs had not changed (``build_chan: ok 1``). Every top stage from the
  clock tree on was rebuilt, and every sign-off run and own check ran again.

Results of the second run: 15 steps passed and 5 failed. ``make signoff`` exits 1.

.. code-block:: text

   == build_chan: ok 1
   == build_top: ok 5494
   == clock_tree_damaged: ok 69
   == clock_tree_rdc_chan: FAILED 229
   == clock_tree_rdc_top: FAILED 263
   == flat_timing: FAILED 714
   == flat_timing_damaged: ok 459
   == layout_damaged: ok 14
   == layout_rdc_chan: ok 2
   == layout_rdc_top: FAILED 9
   == reset_x: ok 5
   == reset_x_damaged: ok 5
   == scan_damaged_rdc_chan: ok 289
   == scan_rdc_chan: ok 233
   == scan_rdc_top: ok 518
   == signoff_chan: ok 910
      | SIGNOFF OPEN rdc_chan (not signed off): 23 passed; open: slack, clocks, electrical
   == signoff_top: FAILED 919
      | SIGNOFF FAIL rdc_top (not signed off): 13 passed; failed: gatesim, equiv, macros, routing, parasitics, record; open: rtl, structure, crossings, power, ir, drc, lvs, slack, clocks, electrical, levels
   == vt_share_damaged: ok 8
   == vt_share_rdc_chan: ok 2
   == vt_share_rdc_top: ok 4

The partition
-------------

Its final DEF, views and sign-off figures are those of F02: setup -75.6 ps at SS on 4 endpoints,
hold -34.0 ps at SS, -49.1 ps at TT and -64.7 ps at FF, clock slew 69.7 ps at TT, and 46 pins
over the data slew limit.
Its view arrivals are the same as F02's: clk_ch 333.9, 266.2 and 229.6 ps, and clk_core 245.1,
187.5 and 156.0 ps, at SS, TT and FF.
Scan shift passed through all 6 chains of the routed netlist (16,490 flops).
The clock tree check failed on clk_ch: 296 to 505 ps at SS, with 209 ps of skew.

The top
-------

Flow figures, from the flow's two-corner session (SS setup; SS and FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 23,614 cells (7,103 flops, 35 clock gates, 13 macros), 15,944 um2 with SRAMs
   * - floorplan
     - die 618.35 x 271.08 um, core 614.0 x 266.8 um; partitions 10.0 um apart
   * - place
     - 1,474 port buffers; the four constant ``chN_cmd_data[47]`` outputs have none
   * - scan
     - three clk_core chains of 2,156, 2,156 and 2,157 flops and one hclk chain of 634
   * - tree
     - setup +1.1 ps, hold +5.2 ps; 52,810 instances; the four channel virtual clocks at
       411.7 ps at SS
   * - global route
     - no overflow (11.7% of resources); setup -10.4 ps, hold -51.5 ps (no hold repair at this
       stage); 90,027 um2, 55%
   * - detailed route
     - 0 violations after 53 minutes (20,231 after the first iteration), 0 antenna violations;
       308,799 instances with fill
   * - final
     - GDS with the partition's layout merged; 1.02 m of wire, 514,396 vias

The picture ``img/rdc_top_a01.png`` is this layout, drawn by ``flow/image.py`` from the final
DEF without fillers, decaps and taps.

The sign-off command on the top
-------------------------------

The full run gave SIGNOFF FAIL.
Some of its failures came from the configuration, not from the layout. Each was corrected after
the run, and only the checks concerned were run again, each with ``--only`` into a folder of its
own:

- ``drc``, ``lvs``, ``power``, ``ir`` and ``levels`` stopped on ``build/rdc_chan/views/rdc_chan.gds``,
  a file that the flow does not write.
  The partition's GDS is ``build/rdc_chan/final.gds``, and the configuration now names it.
  Rerun on A01's layout:

  - lvs passes. It traced the metal to the cells' pins, because ASAP7 has no LVS deck.
  - power passes: 136.17 mW, with each partition counted at its own run's 13.07 mW.
  - drc passes. The deck ran on 348 of the die's 1,736 windows, a sample that the command draws.
    Its 119,992 markers lie in 18 rules that stock blocks break too, which are not judged.
  - levels stays open, because the partition's own sign-off is OPEN.

  ir fails: 8.14% on VDD and 6.73% on VSS, against 2.5% at the top. The worst point is at the tag
  memory in the north centre, where the clk_core trunk and the regional gates cluster.
  The worst drop in each 50 um tile runs from 6 to 57 mV, and 59 of 73 tiles are over 2.5%
  (17.5 mV).
  The bump sites stand on a 40 um grid with the rails in alternating columns, so each rail's sites
  are 80 um apart along x, and each site is one source point on an M9 strap.
- ``structure``: the 12 constant outputs (``ahb_hresp`` and the AHB read-data bits that are 0 in
  every register) and the 30 unread inputs (``ahb_haddr[1:0]``, ``ahb_hsize``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:8]``) follow from the configuration register map. They are
  now listed under ``[[allow]]``, with that reason. Rerun: passes.
- ``crossings``: the shift-mode entry named ``rst_core_n`` and ``hresetn``, which do not cross in
  shift, because every clock there comes from ``scan_clk``. The entry now names only the channel
  resets. Rerun: passes.
- ``equiv``, ``gatesim``, ``macros``, ``routing``, ``parasitics`` and ``record`` failed only
  because the pending rows from T00 had nothing left to fail. Those rows are removed.

Then the full command ran again on A01's layout with the corrected configuration (run A02,
``signoff run signoff/rdc_top.toml --record``, 46 minutes): SIGNOFF OPEN, 23 checks pass, and
rtl, ir, slack, clocks, electrical and levels are open, each on a row of ``signoff/pending``.
drc passed there on its own sample of 348 windows. Its figures are in ``runs/signoff.csv``
(power 136.17 mW).

What stays open on the top, each in ``signoff/pending`` with its figure:

.. code-block:: text

   fail setup/func/SS: -0.006906 ns, u_chan0/issue_ready to _35043_/ENA; 2 of 17293 endpoints miss
   fail hold/func/SS: -0.0313 ns, u_slots.poison_q[103]_reg/QN to u_xbar.wr_data[616]_reg/SI; 17 of 17011 endpoints miss
   fail hold/func/FF: -0.049162 ns, same path; 144 of 17011 endpoints miss
   fail output_hold/shift/FF: -0.00729 ns, u_chan0/cmd_data[26] to ch0_cmd_data[26]; 32 of 781 endpoints miss
   fail slew/func/SS: 329 pins over; worst _35072_/A 1.445 ns (at most 0.32)
   fail clocks slew/func/TT: 107.07 ps (at most 60), u_xbar.wr_data[1538]_reg/CLK; 10 of 7103 pins over
   fail rtl registers: 5 of 7102 registers' next states differ from the RTL: u_clocks.u_channel_reset.stage[0], u_clocks.ch_off[0..3]
   fail ir drop/VDD: 8.1434 % (at most 2.5), 57 mV at u_tagmem.u_ram

Diagnosis:

- The 1.445 ns slew is on one tie-low net. It runs across the die to the buffers of the 12
  constant AHB outputs, to the ``issue_half`` pins of partitions 0 and 2, and to the unused
  tag-memory data and mask bits. The flow repairs no tie-cell fanout.
  The other pins over the limit, up to 502 ps, are on crossbar and slot-table nets. They exceed it
  after detailed routing, and no repair follows that stage.
- The hold misses are scan links into the crossbar's write-data flops, whose clock arrives up to
  130 ps after the clock of their launch flops. The top has no hold repair after global route.
- The rtl check's register pairing fails because synthesis maps the channel reset synchronizer's
  3 x 4 stage array as one memory, into 12 registers named ``stage[0][0..11]``. The pairing then
  finds no ``stage[1]`` or ``ch_run``. The equivalence check of the same netlist passes.

Own checks on the top
---------------------

- Clock tree (failed): clk_chN 376 to 586 ps at SS, skew 209 ps (at most 350 and 80), from the
  partition's own tree; clk_core 528 to 656 ps at SS, skew 127 ps (at most 595 and 100), and skew
  115 ps at TT.
- SLVT share: passed (0% at the top).
- Layout (failed): utilization 54.96% against 54%; channels 10.0 um (passed); the 4 constant
  ``chN_cmd_data[47]`` outputs have no buffer of their own; 89 port buffers stand farther than
  6.24 um from their pin, the worst 170 um (``scan_in[1]``).
- Scan shift through all 28 chains of the routed top with its partitions (73,063 flops, 2,983
  shift cycles, Verilator): passed in 518 s.
- The damaged layout check failed on a top with a partition moved, as it must.

Flat timing
-----------

``make flat-timing`` linked both sign-off netlists with each partition's sign-off SPEF, in every
mode and corner (``build/flat_timing/signoff_signoff/flat_timing.rpt``).
Shift passes flat at SS, TT and FF. Func fails at all three corners:

.. code-block:: text

   mode   corner check  clock           WNS         TNS failing views WNS failing difference
   func   SS     setup  clk_ch0       -75.6      -139.3       4     113.2       0     -188.8
   func   SS     setup  clk_core      -28.4       -50.3       2      -6.9       2      -21.5
   func   SS     hold   clk_ch0       -34.0      -327.3      23     123.8       0     -157.8
   func   SS     hold   clk_core      -31.3      -229.1      20     -31.3      17        0.0
   func   FF     hold   clk_ch0       -64.7     -6027.4     397      68.8       0     -133.5
   func   FF     hold   clk_ch0_phy      -3.4       -20.3      12      13.0       0      -16.4
   func   FF     hold   clk_core      -49.2     -1193.0     154     -49.2     144        0.0
   mode   corner check  from     to             WNS   paths failing views WNS difference
   func   SS     hold   u_chan1  top          -25.7     952      13     -18.1       -7.6
   func   FF     hold   u_chan1  top          -26.5     952      33     -21.3       -5.2

Inside the partitions, flat timing gives the partition's own misses (setup -75.6 ps, hold down to
-64.7 ps).
The top's clk_core setup is 21.5 ps worse flat than on the views, on the path from partition 0's
``issue_ready`` into the clock-gate enable.
Hold from the partitions' outputs into the top's registers is 5 to 16 ps worse flat.
