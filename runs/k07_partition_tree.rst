K05 to K07: the partition's clock tree trimmed, and its sign-off
================================================================

K04E missed the partition's own targets on two counts, utilization (58.71% against 58%) and
clk_ch skew at SS (90.6 ps against 80), and sign-off's setup on its clk_core input ports.
K05 rebuilt the partition from synthesis with the flow of commit ``07604ff``, unchanged in the
tree.
K06 and K07 each changed the tree stage only, from K05's placed scan netlist.

Where the tree's area went
--------------------------

Every clock buffer that the tree builder placed in K05 was its characterization buffer,
BUFx16f: 3,491 of them, about 1,120 um2, or 6.4% of the core.
Each of the 951 store gate copies and synthesis gates of 9 to 24 registers got three of them,
a root buffer beside the gate and two branch buffers a few microns from it::

   [INFO CTS-0027] Generating H-Tree topology for net u_store.g_entry\[9\].clk_low_r7.
   [INFO CTS-0028]  Total number of sinks: 9.
   [INFO CTS-0025]     Width:  14.0000.
   [INFO CTS-0026]     Height: 3.8081.
    Level 1
   [INFO CTS-0018]     Created 3 clock buffers.

Three settings were judged at the tree stage, with placement's estimate at SS, against K05:

.. list-table::
   :header-rows: 1

   * - tree
     - clk_ch insertion (ps)
     - clk_ch skew (ps)
     - utilization
   * - K05, as committed
     - 310.9 to 393.0
     - 82.1
     - 57.5%
   * - leaf clusters on BUFx8 (``-sink_clustering_buffer``)
     - 324.5 to 393.2
     - 68.7
     - 57.3%
   * - and the tree on BUFx12 (``-tree_buf``)
     - 326.8 to 406.6
     - 79.8
     - 57.3%
   * - K06: leaf clusters on BUFx8, each gate drives its two branch buffers
     - 323.4 to 377.7
     - 54.2
     - 55.5%
   * - K07: K06, and synthesis's ICGx1 gates sized to ICGx3
     - 323.4 to 370.5
     - 47.0
     - 55.6%

``-tree_buf`` changed no buffer behind a gate (3,147 BUFx16f stayed), so it was dropped.
K06 takes the root buffer out wherever a gate feeds one buffer whose branches clock at most
30 registers (951 gates): the gate then drives the two branch buffers directly, its registers
clock earlier, and those were clk_ch's latest.
The same step on every gate, whatever its fanout, left large trees on a bare gate and raised
the latest register to 421.3 ps, so it is bounded by the branch size.
The latest registers in K06 sat behind synthesis's 153 ICGx1 gates (47 ps and 74 ps of output
slew at SS on the worst path), and K07 gives them the copies' ICGx3 ahead of the tree.
The estimate here uses the platform's clock wire (51 ohm/um); the routed trees come out about
25 to 30 ps earlier.

K07 from the tree to the ECO
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - utilization
   * - K05 detailed route
     - -40.6 on 116 endpoints
     - -21.4 on 200 at FF
     - 58.1% at global route
   * - K07 global route
     - -13.3
     - -3.6
     - 56.0%
   * - K07 detailed route
     - -15.0 on 7
     - -5.7 on 1 at SS, FF +0.5
     -
   * - K07E, first ECO stage
     - +0.8
     - +5.5 at FF, +12.9 at TT, +23.5 at SS
     - 56.47%

The first ECO stage left no slew or load miss, and the second had nothing to repair.
The step that takes spare hold buffers off setup misses (commit ``07604ff``) found none on
K07, since no stage had counted the port budgets from another register; on K05's first stage it
took out 46 of 299 before K05 was stopped for K06.

Sign-off
--------

The first ``signoff run`` on K07E passed 23 checks, slack among them (30 of 30 items), and failed
routing, drc and lvs::

   FAIL  routing      fail rules/Corner_Spacing/M3: 5285 in routing/violations.txt
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   FAIL  drc          fail rule/V1.M2.EN.2: 9081 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS

The second ECO stage, with nothing to repair, had written its database from its session after
the extraction that reads its timing, and that extraction drops the router's patches.
K04E's second stage had work to do and wrote its database ahead of the extraction, so it did not
show this.
The stage now passes its input on as a file copy (commit ``6da8f66``), and K07E2 is K07E with
the patches kept (90,337 patch rectangles in the final DEF, where K07E's had none).

``signoff run signoff/rdc_chan.toml --record`` on K07E2 (``runs/signoff.csv``)::

   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rdc_chan: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - K04E
     - K07E2
   * - setup at SS, func (ps)
     - -17.1 on 94 endpoints
     - +1.4
   * - hold, worst corner (ps)
     - +10.5 at FF
     - +5.6 at FF
   * - cell area (um2)
     - 10,210
     - 9,820
   * - utilization (own check)
     - 58.71%
     - 56.47%
   * - power over the workload (mW)
     - 16.84
     - 15.58 (6.78 of it the clock network)
   * - static IR drop
     - 0.31%
     - 0.27% (1.92 mV)
   * - clock slew at TT (ps)
     - 47.8
     - 57.2
   * - clk_ch at SS (own check, ps)
     - 278.7 to 369.3, skew 90.6
     - 272.2 to 350.1, skew 77.8
   * - clk_core at SS (own check, ps)
     - 241.3 to 308.6, skew 67.2
     - 244.7 to 295.1, skew 50.4

The partition's own checks on K07E2: utilization 56.47% (pass), SLVT share 1.2% (pass), scan
shift through all 6 chains and 16,490 flops (pass), and the clock tree check passes at TT and
FF and fails at SS by 0.1 ps on clk_ch's latest registers, 350.1 ps against 350.
Those registers sit behind ``u_store.g_entry[35].u_gate_high.u_cell_r2``, an ICGx3 that now
drives its two branch buffers itself, at 70.8 ps of slew and 46.1 ps of delay.
After routing the ungated registers came out about 50 ps earlier than placement's estimate
and the gated ones only about 20 ps, so the skew read at the tree stage (47.0 ps) grew to
77.8 ps.
The clock slew at TT, 57.2 ps against 60, also sits at these gates' outputs.
The picture is ``img/rdc_chan_k07e2.png``.

K08: the bare gates as ICGx5
----------------------------

K08 rebuilt the tree stage from K07's scan netlist with one change: each gate that drives its
two branch buffers itself takes an ICGx5.
At the tree stage the estimate hardly moved (clk_ch 323.8 to 371.1 ps, skew 47.3 ps at SS), but
routed and extracted the tree met every target:

.. list-table::
   :header-rows: 1

   * - clk_ch at SS (own check)
     - K07
     - K08
   * - detailed route, flow's extraction
     - 273.0 to 351.8 ps, skew 78.8 ps
     - 260.8 to 317.6 ps, skew 56.8 ps
   * - after the ECO, sign-off's extraction
     - 272.2 to 350.1 ps, skew 77.8 ps (K07E2)
     - 260.1 to 317.2 ps, skew 57.1 ps (K08E2)

The store gate enables lost their slack instead.
Both ECO stages ran (-29.7 ps on 23 endpoints before them, -12.6 ps on 6 after), and sign-off's
slack check on K08E2 reads::

   FAIL  slack        fail setup/func/SS: -0.012644 ns, u_cmd.cmd_data[46]_reg/QN to
                      u_store.g_entry[19].u_gate_low.u_cell_r3/ENA; 6 of 33969 endpoints miss

Every K08E2 clock tree check passes at SS, TT and FF (clk_core 241.5 to 290.5 ps at SS), but
sign-off does not, so the flow keeps K07's ICGx3 and K07E2 stays the signed-off partition.
The rest of K08E2's sign-off run was stopped after its slack check.

