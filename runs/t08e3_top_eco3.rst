T08E3: the top's third ECO stage
================================

T08E2, the top after two ECO stages on K07E2's views, missed sign-off in four small ways:
setup at SS by 2.4 ps on one regional gate enable, clock slew at TT on 2 register clock pins,
data slew on 1 pin at SS and 19 at FF, and the layout check's port buffers.
Each ECO stage routes every signal net again from its guides, so each one leaves a few misses of
its own, and a third round of the same repair would have met the same fate.
The third stage (``flow/top_eco3.tcl``, the top's alone) mends each kind at its cause and then runs
the ECO script as a second stage on eco2's database.

Causes and fixes
----------------

Each cause was read from T08E2's sign-off reports and a timer session on its database with
sign-off's parasitics.

- **Gate enable setup.** The path starts on ``u_chan0/issue_ready``, whose first top buffer sits
  16.7 fF of wire away. Through the partition's view the output then takes 428 ps from the
  partition's clock pin, with 210 ps of slew. A partition output on a path within 25 ps of
  failing now gets a BUFx6f at the partition pin.
- **Data slew.** The misses are wire-dominated nets. The scan enable net of the clock control's
  synchronizers has 75 loads and reads 333 ps at FF at its far end, and a 187 um net into a
  partition pin reads 329.7 ps at its driver. On every net with a load over 250 ps at any
  corner, the slow loads get a BUFx12f of their own, half way between the driver and their
  centre. The partition's views assume a BUFx4 at each input, so a partition input over 150 ps
  counts as a slow load too (24 pins on T08E2, up to 440 ps).
- **Clock slew.** Placement left ``u_split.next_oh[6]`` 93 um from the rest of its leaf (73.8 ps
  at SS, 69.4 ps at TT). A register clock pin over 55 ps at SS moves to the nearest leaf of the
  same tree, one that shares its leaf buffer's parent or grandparent net. Where no such leaf is
  nearer and the slew is over 60 ps, a BUFx4f at the register takes the long wire, and the
  register's scan input gets an HB1 delay cell for the later clock.
- **Port buffers.** The four constant ``chN_cmd_data[47]`` outputs get a BUFx4f at their pins, and
  port buffers farther than 5.5 um from their pin go back to it for legalization.

The scan_in[6] path that flat timing fails (-49.1 ps on T08E2) is one of the slow partition
inputs. The net runs 308 um along the south strip on M2 from the repeater beside the port to
partition 1's ``scan_in[0]``, a single 9.1 kohm segment in the extraction.

Runs
----

Three runs of the stage on T08E2's database, each at six or eight threads, took about 50 minutes
from reading the database to the written result, most of it in detailed routing.

- T08E3A ran the fixes ahead of the ECO script's own repair_design. That repair rebuffered the
  crossbar's scan enable nets by placement's wire estimate, and after the reroute 49 of their
  pins read up to 438 ps at SS. Sign-off of T08E3A passed setup at SS and clock slew. It missed
  hold at FF by 1.0 ps on the scan input of ``u_split.next_oh[6]``, whose clock the stage had
  buffered. Its drc check was stopped to free memory for the runs beside it.
- T08E3B ran the fixes in place of repair_design, with an HB1 cell on the scan input of a
  register whose clock is buffered. Its splits moved only the loads whose names hold no bus
  bracket: the database escapes the brackets, and the timer's get_pins then matches nothing. The
  stage now maps each database pin to the timer's name and stops when a split moves fewer loads
  than it was given.
- T08E3 is the stage as committed. Its split moved every slow load it was given (296 nets), and
  its reroute ended with 0 violations.

T08E3 in sign-off (``signoff run signoff/rdc_top.toml``, with K07E2's views and GDS) passed
setup at SS and hold at every corner in both modes, clock slew, levels, lvs, sdc, constrained,
exceptions, power, IR and the rest that had finished when this record was written. Data slew
stayed open on new pins that the last reroute had lengthened::

   OPEN  electrical   slew/func/SS: 20 pins over; worst place11075/A 0.3263 ns (at most 0.32)
                      slew/func/FF: 35 pins over; worst u_xbar.wr_data[32]_reg/SE 0.3458 ns

The crossbar's scan enable pins ``wr_data[0]`` to ``wr_data[37]`` read under 250 ps ahead of the
reroute and up to 345.8 ps after it, so no threshold ahead of a full reroute holds them.

T09: the top from one make
--------------------------

T09 is the top built by ``make final-rdc_top`` from synthesis to GDS in one checkout, on the
views of K07E2, whose build it shares (the partition's stage stamps match this flow). Synthesis
began at 13:08 and the final database was written at 16:46. The second ECO stage stopped once
on a clock leaf that the first stage had split already, whose copy name was taken
(``dbInst_create`` returned nothing). The stage now numbers a further copy, and the partition's
ECO stamps were carried over, since no partition stage splits a leaf twice.

.. list-table:: T09 after each ECO stage, flow's extraction
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold, worst corner (ps)
     - slew pins SS / TT / FF
   * - route
     - -27.1 (6 endpoints)
     - FF -5.9 (2)
     - 122 / 68 / 116
   * - eco
     - +14.1
     - FF -21.0 (8)
     - 41 / 41 / 64
   * - eco2
     - +20.6
     - FF +8.2
     - 52 / 58 / 93
   * - eco3
     - +10.5
     - FF +6.5
     - 1 / 1 / 1

The third stage split 287 nets, moved 6 register clock pins to nearer leaves and buffered 3
(``u_split.iv_addr[117]``, ``[118]`` and ``[126]``, 66.2 to 69.9 ps at SS). The one slew pin
left is partition 3's ``cfg_timeout[7]`` input at 383.4 ps.

T09 in sign-off
---------------

``signoff run signoff/rdc_top.toml --record`` on T09, with K07E2's views and GDS, gave SIGNOFF PASS
(29 checks passed; frozen, antenna, rebuilt, faults and record not applicable), and a
``--release`` run on the same databases gave SIGNOFF PASS with 30 checks, the record compared::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3574 s
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.010504 hold_slack_ns=0.00652 clock_slew_ps=47.568
            ir_drop_pct=1.737 power_mw=146.70

The one slew pin that the flow's extraction read after the third stage (partition 3's
``cfg_timeout[7]``) is within the limit that sign-off applies.

The own checks on T09:

.. list-table::
   :header-rows: 1

   * - check
     - T08E2
     - T09
   * - ``make flat-timing``
     - fails at func SS (scan_in[6] into partition 1, -49.1 ps)
     - passes in both modes at every corner (setup +13.5 ps at SS, hold +4.9 ps at FF)
   * - ``make check-layout-rdc_top``
     - 4 ports without a buffer, 19 buffers beyond 6.24 um (worst 8.84)
     - every port buffered, 16 buffers beyond 6.24 um (worst 7.13)
   * - ``make check-clock-tree-rdc_top``, clk_core at SS
     - 558.3 to 660.6 ps, skew 102.2 ps
     - 564.2 to 677.9 ps, skew 113.7 ps
   * - ``make check-vt-share-rdc_top``
     - 1.1%
     - 0.7%

The clock tree check got worse at SS. Its latest sinks are the three splitter registers whose
clock pins the third stage buffered for sign-off's clock slew limit, and without them the
latest sink is partition 3's, at 661.6 ps. The trunk itself is unchanged from T08.

Hand-off of T09 and K07E2
-------------------------

``make handoff HANDOFF_RUN=T09`` packed both levels from their final databases and sign-off
extractions (27 files, commit ``80c280e``) and read them back; ``make handoff-damaged`` then
failed on its three damaged copies, as it must. Worst slack of the readback against sign-off,
in ps::

   level     mode   corner check   readback  sign-off difference
   rdc_chan  func   SS     setup        1.4       1.4        0.0
   rdc_chan  func   FF     hold         5.6       5.6        0.0
   rdc_top   func   SS     setup       10.5      10.5        0.0
   rdc_top   func   FF     hold         6.5       6.5        0.0
   rdc_top   shift  FF     hold         6.5       6.5        0.0
   owner's reading passed at SS TT FF
