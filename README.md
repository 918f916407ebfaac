# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_top after detailed routing](runs/img/rdc_top_t08e2.png)

The picture is the routed top of run T08E2 (see `runs/runs.rst`), drawn by `flow/image.py` from its
final DEF without fillers, decaps and taps: the four partitions along the south edge, the eight
bank SRAMs over the crossbar band, and the tag memory with the clk_core trunk in the north
centre. `runs/img/rdc_chan_k07e2.png` is the signed-off partition of run K07E2.

**Status: the partition is signed off; the top is not.** The latest pass rebuilt the partition
from synthesis with a trimmed clock tree (K07, see `runs/k07_partition_tree.rst`), and
`signoff run signoff/rdc_chan.toml` gives SIGNOFF PASS on its final database (K07E2, flow of
commit `6da8f66`).

- Partition (K07E2): SIGNOFF PASS, 26 checks. Setup +1.4 ps at SS, hold +5.6 ps at FF, IR drop
  0.27%, 15.58 mW, clock slew 57.2 ps at TT. Its own checks pass but one: the clock tree check
  reads clk_ch 272.2 to 350.1 ps at SS, 0.1 ps over 350.
- Top (T08E2, built from synthesis on this partition with two ECO stages, see
  `runs/t08_top_trunk.rst`): not signed off. The part of `signoff run` that ran on it passes
  hold at every corner, levels, power and corners, and misses setup at SS by 2.4 ps on one
  regional clock-gate enable, clock slew (69.4 ps on 2 pins) and data slew (1 pin at SS, 19 at
  FF). Static IR drop is 1.72% against 2.5%. The clk_core trunk misses the 595 ps insertion by
  66 ps at SS and clk_chN the 350 ps by 88 ps.
- `make signoff` has not run end to end on these commits; the figures come from the stage runs
  named in the table.

Every miss is listed with its figure in `signoff/pending`, and the run records in `runs/` give
the diagnosis. The RTL is frozen.

## RTL freeze

The RTL (`rtl/` and `macros/`) is frozen at commit `ead4566`, the last change to it. The first
full pass called for no further RTL change: the fill register's clock-gate timing was solved in
synthesis. From here an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and in a run record under `runs/`.

## Targets against results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_chan +1.4 ps (TT and FF met); rdc_top -2.4 ps on 1 endpoint (partition 0's issue_ready into a regional clock-gate enable; T05 -8.2 ps on the same path) | K07E2, T08E2 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_chan met (FF +5.6 ps); rdc_top met at every corner in both modes (T08E, one ECO stage: -5.3 ps at FF) | K07E2, T08E2 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | rdc_chan alone 244.7 to 295.1 ps, 50.4 ps at SS; over the top 558.3 to 660.6 ps, skew 102.2 ps at SS (TT and FF met), see `runs/t08_top_trunk.rst` | K07E2, T08E2 |
| clk_chN insertion and skew | 350 ps, 80 ps | the partition's own tree 272.2 to 350.1 ps, skew 77.8 ps at SS (0.1 ps over); with the top's port buffer, scan mux and pin buffer 359.5 to 438.3 ps at SS (TT and FF met) | K07E2, T08E2 |
| clock slew | 60 ps (sign-off) | rdc_chan 57.2 ps at TT; rdc_top 69.4 ps at TT on 2 splitter flop clock pins (over; T05 145.7 ps on 13); port skew met | K07E2, T08E2 |
| data slew | Liberty's 320 ps | rdc_chan met; rdc_top 1 pin over at SS (329.7 ps) and 19 at FF (333.2 ps), TT met (T05: 121 pins, worst 541 ps) | K07E2, T08E2 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_chan 1.2%, rdc_top 1.1% | K07E2, T08E2 |
| utilization, partition (cells and taps over the core) | 58% | 56.47% of 17,492 um2 (K04E 58.71%) | K07E2 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 53.94% of 167,524 um2 | T08E2 |
| channel between partitions | <= 12 um | 10.0 um | T08E2 |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; 0 router violations at both levels | K07E2, T08 |
| DRC and LVS | no marker beyond a stock block's | rdc_chan drc, lvs and routing pass (K07E2); rdc_top lvs and routing pass on T08E2, drc not judged on it (A02: no marker beyond a stock block's rules on the 348 of 1,736 windows that the command samples) | K07E2, T08E2, A02 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_chan 0.27% from its pins; rdc_top 1.72% (12.0 mV) from the bumps of its 40 um checkerboard (A01: 8.14%) | K07E2, T08E2 |
| power over the workload | recorded | rdc_chan 15.58 mW, 6.78 mW of it the clock network (K04E 16.84 mW, A01 13.07 mW); rdc_top 146.7 mW, 127.0 mW of it in the SRAM models | K07E2, T08E2 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s, 12.53 a channel, short of the 14 that 48 tags would give over the loaded latency alone, because each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns) | A01; a8ca997, `make sim-turnaround` |
| line leaves after its last fragment reaches the top, without contention | 8 core cycles | 7 cycles, every one of 249 judged lines over the twelve runs | a8ca997, `make sim-monitors` |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 44,603 placed cells and taps in K07E2 at OUTSTANDING 48 | K07E2 |
| cells at the top's own level | estimate 20,000 | 23,614 synthesized, 41,246 placed | A01 |
| die outline of the top | 2.3:1, at most 173,500 um2 | 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um | T08E2 |

Figures of A01 and earlier runs that this pass did not measure again stay as they were. The
partition's tree is in `runs/k01_partition_gates.rst` and `runs/k07_partition_tree.rst`, its rebuild in
`runs/k04_partition_rebuild.rst`, the top's in `runs/t05_top_closure.rst`.

## Own checks

The sign-off command does not measure these, so the project's own scripts do. Each was seen to
fail on a damaged input (`make check-*-damaged`, `make sim-*-damaged`, `make flat-timing-damaged`).
The recipes that damage a database for the floorplan, layout and grid checks are in `tests/cases/`.

| command | checks |
|---|---|
| `make check-clock-tree-LEVEL` | insertion and skew of every clock sink by region and over all sinks, at SS, TT and FF, against 595/100 ps (clk_core) and 350/80 ps (clk_chN) |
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
