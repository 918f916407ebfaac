# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.


![rdc_top after detailed routing](runs/img/rdc_top_n03e.png)

The picture is the routed top of run N03E (see `runs/runs.rst`), drawn by `flow/image.py` from
its final DEF without fillers, decaps and taps: the four partitions along the south edge, the
eight bank SRAMs over the crossbar band, and the tag memory with the clk_core trunk in the north
centre. `runs/img/rdc_chan_k07e2.png` is the signed-off partition of run K07E2.

**Status: both levels are signed off, and the release is 1.4.** `signoff run --release` gives
SIGNOFF PASS on the partition (K07E2's database, which `make` at the release commit rebuilds bit
for bit) and on the
top of run N03E, which is N03D, the top that `make signoff` built from synthesis, with the
fourth ECO stage that gives clock cells their SLVT twins. Every own check passes but the two
clock tree checks at SS: clk_chN reaches the channel registers at up to 382.3 ps against 350,
and the partition's own check reads clk_ch 0.1 ps over 350. clk_core now meets its insertion and
skew targets at every corner. A partition stage after the release closes both clk_ch misses
(in the partition's own check, and timed flat under N03E's top), and its partition passes
sign-off but for the record's power; no top built on it has reached sign-off yet (see *After
the release*).

## Release 1.4

`make signoff` (`SIGNOFF_RECORD=1`) ran at commit `d092868` in a copy of N03D's build: it ran
the top's fourth ECO stage (`flow/top_eco4.tcl`), final, GDS, both sign-offs and every own
check, and ended on "19 passed, 2 failed", the two clock tree checks (run N03E,
`runs/n03e_clock_slvt.rst`). Both release runs (`signoff run --release`, from this
repository's root with the locked limits compared) read commit `3296d46`, with documents being
edited in the work tree: SIGNOFF PASS on the partition (28 checks) and on the top (30 checks).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_top +22.2 ps (`u_pick.rd_slot_q[1]_reg` into a pair gate enable); flat over both levels +22.2 ps; rdc_chan +1.4 ps | N03E, K07E2 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_top +6.8 ps at SS, +8.5 ps at TT, +7.7 ps at FF; flat over both levels +2.1, +5.3 and +5.1 ps; rdc_chan +5.6 ps at FF | N03E, K07E2 |
| clk_core insertion and skew at every sink, partitions and SRAMs included | 595 ps, 100 ps at SS | 523.7 to 591.7 ps, skew 68.0 ps (met; TT and FF met); the partition alone 244.7 to 295.1 ps | N03E, K07E2 |
| clk_chN insertion and skew from the top pin | 350 ps, 80 ps at SS | 303.7 to 382.3 ps, skew 78.0 ps (insertion missed; TT and FF met); the partition alone 272.2 to 350.1 ps (0.1 ps over) | N03E, K07E2 |
| clock slew | 60 ps (sign-off) | rdc_top 38.9 ps at TT; rdc_chan 57.2 ps; port skew met | N03E, K07E2 |
| data slew | Liberty's 320 ps | rdc_top 306.9 ps at FF, no pin over; rdc_chan met | N03E, K07E2 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_top 0.9%, rdc_chan 1.2% | N03E, K07E2 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 53.98% of 167,524 um2 | N03E |
| utilization, partition (cells and taps over the core) | 58% | 56.47% of 17,492 um2 | K07E2 |
| channel between partitions | <= 12 um | 10.0 um | N03E |
| port buffer by its pin (own layout check) | within the south strip's 6.24 um | every port buffered, the farthest 6.09 um from its pin | N03E |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; routing, drc and lvs pass at both levels (the top's drc on the windows that the command samples) | N03E, K07E2 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_top 1.58% VDD, 1.74% VSS (12.2 mV) from the bumps of its 40 um checkerboard; rdc_chan 0.27% | N03E, K07E2 |
| power over the workload | recorded | rdc_top 146.85 mW, each partition counted with the 15.58 mW of its own run | N03E, K07E2 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s, 12.53 a channel: each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns) | A01; a8ca997, `make sim-turnaround` |
| line leaves after its last fragment reaches the top, without contention | 8 core cycles | 7 cycles, every one of 249 judged lines over the twelve runs | a8ca997, `make sim-monitors` |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 44,603 placed cells and taps at OUTSTANDING 48 | K07E2 |
| cells at the top's own level | estimate 20,000 | 24,086 synthesized | N03E |
| die outline of the top | 2.3:1, at most 173,500 um2 | 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um | N03E |

Clock insertion is the project's own check (`make check-clock-tree-rdc_top`); it times the
partitions' registers flat over both sign-off netlists. Earlier records added the partition's own
insertion to the arrival at its pin, which counted the partition's input driver twice and read
35 to 40 ps late (on N03D: clk_core 561.9 to 655.2 ps that way, 544.9 to 655.2 ps flat).

The hand-off package is built from these databases by `make handoff HANDOFF_RUN=N03E`
(27 files, 1.1 GB, at commit `3296d46` with a clean tree). Its readback on its own netlists,
parasitics and constraints equals sign-off's worst slack at every level, mode and corner (0.0 ps
apart), the owner's reading of the top's views passes at SS, TT and FF, and
`make handoff-damaged` fails on all three damaged copies. The integration notes' clock region table is N03E's.

Open at the release, each in `signoff/pending` with its figure and cause:

- clk_chN insertion at SS through the top, 303.7 to 382.3 ps against 350. The top's part, port
  buffer, scan mux and pin buffer, is now SLVT; the partition's tree, with its RVT store gates,
  gives the rest.
- the partition's own clock tree check at SS, clk_ch 272.2 to 350.1 ps against 350.

## After the release

The partition's flow now ends in a stage that gives every cell of its clk_ch tree its SLVT twin
(`flow/chan_clock_slvt.tcl`, commit `7fc658e`). On K07E2's routed database (run K07E3, in a
build of its own) it reads clk_ch 227.7 to 291.1 ps at SS with 63.4 ps of skew in the
partition's own check, which passes at every corner, and `signoff run` passes every check but
the record's power (16.97 mW against the 15.58 mW recorded for K07E2), so the next make must run
with `SIGNOFF_RECORD=1`. Timed flat under N03E's top, which was not built again, the channel
registers read 260.6 to 324.6 ps at SS with 63.6 ps of skew, within 350 and 80, and flat timing
passes in func at SS, TT and FF (setup +22.2 ps and hold +2.1 ps at SS, as on N03E). The
partition's views change with it (its clk_ch arrival 49 ps earlier at SS), so `make` builds the
top again on them. A first such build (run N04: `make signoff` on a clean clone at `e5940ae`,
the partition's build seeded from K07E3's) reached detailed route with no overflow and no router
violation, and was stopped in the first ECO stage without sign-off figures. Ahead of that
stage's repair its FF setup read -52.5 ps on 56 endpoints with the flow's parasitics; those paths
are the first to read.

Earlier releases, the closure passes up to N03D, the makes from an empty build (N01 to N03D) and
T10's targets table are kept in `runs/releases.rst`.

## RTL freeze

The RTL (`rtl/` and `macros/`) is frozen at commit `ead4566`, the last change to it. The first
full pass called for no further RTL change: the fill register's clock-gate timing was solved in
synthesis. From here an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and in a run record under `runs/`.


## Own checks

The sign-off command does not measure these, so the project's own scripts do. Each was seen to
fail on a damaged input (`make check-*-damaged`, `make sim-*-damaged`, `make flat-timing-damaged`).
The recipes that damage a database for the floorplan, layout and grid checks are in `tests/cases/`.

| command | checks |
|---|---|
| `make check-clock-tree-LEVEL` | insertion and skew of every clock sink by region and over all sinks, at SS, TT and FF, against 595/100 ps (clk_core) and 350/80 ps (clk_chN); at the top the partitions' registers come from the flat timing sessions (`make check-clock-tree-top-damaged` shows it failing) |
| `make check-vt-share-LEVEL` | SLVT share of standard cells, at most 32% |
| `make check-layout-LEVEL` | utilization as the plan counts it, channels between partitions, port buffers by their pins |
| `make check-gated-share` | clk_core flops behind a regional gate, at least 85% |
| `make sim-reset-x` | four-state Icarus run of both levels: no control output unknown after any reset |
| `make sim-scan-LEVEL` | scan shift through every chain of the routed netlist in Verilator |
| `make flat-timing` | both sign-off netlists linked flat in sta with each partition's SPEF, every mode and corner |
| `make grid-rdc_top` | the routed top's supply nets and the cut spacing of its via arrays |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU make and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
The protocol models need rumur (`make model-tools` installs it).

## Use

| command | does |
|---|---|
| `make test` | the landing checks, as CI runs them (bench, coverage, mutants, the latency bound, the four-state reset check, the partition through global placement, early sign-off of both levels, floorplan and scan check) |
| `make signoff` | every level to GDS, `signoff run` on each, then every own check above; `SIGNOFF_RECORD=1` records the figures |
| `make flow-rdc_chan`, `make flow-rdc_top` | synthesis through detailed placement of one level |
| `make scan-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | scan stitch, clock tree, global and detailed route of one level, with corner reports |
| `make eco-rdc_chan`, `make eco-rdc_top` | the two post-route ECO stages: hold, slew, load, setup and slow clock leaves repaired on the routed database, then routed again; the second runs where the first left a violation |
| `make eco3-rdc_top` | the top's third ECO stage on the second's database: buffers at partition outputs on near-critical paths, slow loads and slow partition inputs split half way, far register clock pins moved to a nearer leaf, port buffers at their pins, then the second stage's setup and hold repair and reroute |
| `make eco4-rdc_top` | the top's fourth ECO stage: the clock roots, then the latest clk_core sink's deepest LVT or RVT clock cell, take their SLVT twins until the top's latest sink is at most 588 ps at SS; no cell moves and no wire changes |
| `make final-rdc_chan`, `make final-rdc_top` | final database (from the last ECO stage), GDS and picture (and the partition's views) |
| `make handoff HANDOFF_RUN=NAME` | the hand-off package of both levels under `build/handoff`, read back against sign-off; `make handoff-damaged` shows its check failing |
| `make sim-monitors` | every bench run with the fill path's latency monitor (a line leaves at most 8 core cycles after its last fragment) |
| `make sim-turnaround` | test=workload_110 with the monitors: read rate and each step of a tag's return loop per channel; `OUTSTANDING=N` builds the partition from a copy with that default |
| `make check-gated-share` | share of clk_core flops behind a regional gate over both levels |
| `make views-rdc_chan` | the partition's abstract LEF and one Liberty per corner, which the top reads |
| `make check-floorplan`, `make check-floorplan-top` | the placed partition and the floorplanned top against the plan's floorplan and scan targets |
| `make model` | the Murphi models of the channel protocol and the slot pipeline (outside CI, about 4 minutes) |
| `signoff run signoff/rdc_top.toml` | the sign-off of a level; `signoff/rdc_chan.toml` for the partition |

Build results go to `build/`. The specification is in `doc/` (reStructuredText), the run records
in `runs/`.
