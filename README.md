# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_top after detailed routing](runs/img/rdc_top_t09.png)

The picture is the routed top of run T09 (see `runs/runs.rst`), drawn by `flow/image.py` from its
final DEF without fillers, decaps and taps: the four partitions along the south edge, the eight
bank SRAMs over the crossbar band, and the tag memory with the clk_core trunk in the north
centre. `runs/img/rdc_chan_k07e2.png` is the signed-off partition of run K07E2.

**Status: both levels are signed off.** `signoff run` gives SIGNOFF PASS on the partition (K07E2) and on the top (T09). The top's own clock tree and layout checks still miss, as listed below.

- Partition (K07E2, flow of commit `6da8f66`, whose partition stages this flow still runs
  unchanged): `signoff run signoff/rdc_chan.toml --release` gives SIGNOFF PASS, 28 checks,
  lock included. Setup +1.4 ps at SS, hold +5.6 ps at FF, IR drop 0.27%, 15.58 mW, clock slew
  57.2 ps at TT. Its own checks pass but one: the clock tree check reads clk_ch 272.2 to
  350.1 ps at SS, 0.1 ps over 350.
- Top (T09, built by `make final-rdc_top` from synthesis to GDS on K07E2's views, with three
  ECO stages, see `runs/t08e3_top_eco3.rst`): `signoff run signoff/rdc_top.toml --record` gives
  SIGNOFF PASS, 29 checks, lock, drc, lvs, mutants and levels included. Setup +10.5 ps at SS,
  hold +6.5 ps at FF, clock slew 47.6 ps, IR drop 1.74% (12.2 mV) against 2.5%, 146.7 mW over
  the workload, 127.0 mW of it in the SRAM models.
- The top's own checks: flat timing over both levels passes in both modes at SS, TT and FF
  (setup +13.5 ps at SS, hold +4.9 ps at FF), and the SLVT share is 0.7%. The clock tree check
  fails at SS: clk_core 564.2 to 677.9 ps with 113.7 ps of skew against 595 and 100, and clk_chN
  359.5 to 437.8 ps against 350 (TT and FF pass). The layout check finds 16 port buffers farther
  than 6.24 um from their pins (worst 7.13 um).
- `make signoff` has not run end to end from a clean checkout: T09's stages ran in one make on
  the partition build of K07E2, and sign-off and the own checks ran on its result one by one.

Every miss is listed with its figure in `signoff/pending`, and the run records in `runs/` give
the diagnosis. The RTL is frozen.

## Release 1.0

Both levels pass `signoff run --release`: the partition on K07E2 (28 checks) and the top on
T09 (30 checks), each from this repository's root with the locked limits compared. The top's
run read commit `2a0f80c`, the partition's `4846b0e`, whose partition flow, constraints and
sign-off configuration are the same. The commits after `2a0f80c` change records, documents and
the pending rows of own checks.

| level | database | flow | verdict |
|---|---|---|---|
| rdc_chan | K07E2 | partition stages of commit `6da8f66`, which the present flow runs unchanged | SIGNOFF PASS |
| rdc_top | T09 | `make final-rdc_top` at commits `4846b0e` to `1eda972`, three ECO stages | SIGNOFF PASS |

Open at the release, each in `signoff/pending` with its figure and cause:

- the top's clock tree check at SS (clk_core 564.2 to 677.9 ps, skew 113.7 ps, against 595 and
  100; clk_chN 359.5 to 437.8 ps against 350), after three trunk attempts (T05, T06, T08);
- the partition's own clock tree check at SS (clk_ch 0.1 ps over 350);
- the top's layout check (16 port buffers up to 7.13 um from their pins against 6.24).

Not done for this release: `make signoff` has not run from a clean checkout. T09 was built by
one make on the partition build of K07E2, and the sign-off runs and own checks were started one
by one on its result. The hand-off package is built from these databases by
`make handoff HANDOFF_RUN=T09` after both sign-off runs (see *Hand-off package* in the
integration notes). For T09 it holds 27 files (1.1 GB) with their checksums, at commit
`80c280e`. Read back in fresh timer sessions on its own netlists, parasitics and constraints,
its worst setup and hold slack equal sign-off's at every level, mode and corner (0.0 ps apart),
the owner's reading of the top's views passes at SS, TT and FF, and `make handoff-damaged`
fails on each of its three damaged copies.

## RTL freeze

The RTL (`rtl/` and `macros/`) is frozen at commit `ead4566`, the last change to it. The first
full pass called for no further RTL change: the fill register's clock-gate timing was solved in
synthesis. From here an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and in a run record under `runs/`.

## Targets against results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_chan +1.4 ps (TT and FF met); rdc_top +10.5 ps (T08E2 -2.4 ps on a regional clock-gate enable); flat over both levels +13.5 ps | K07E2, T09 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_chan met (FF +5.6 ps); rdc_top met at every corner in both modes (FF +6.5 ps); flat over both levels +4.9 ps at FF | K07E2, T09 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | rdc_chan alone 244.7 to 295.1 ps, 50.4 ps at SS; over the top 564.2 to 677.9 ps, skew 113.7 ps at SS (missed; TT and FF met), see `runs/t08_top_trunk.rst` and `runs/t08e3_top_eco3.rst` | K07E2, T09 |
| clk_chN insertion and skew | 350 ps, 80 ps | the partition's own tree 272.2 to 350.1 ps, skew 77.8 ps at SS (0.1 ps over); with the top's port buffer, scan mux and pin buffer 359.5 to 437.8 ps at SS (missed; TT and FF met) | K07E2, T09 |
| clock slew | 60 ps (sign-off) | rdc_chan 57.2 ps at TT; rdc_top 47.6 ps (T08E2 69.4 ps on 2 splitter flop clock pins); port skew met | K07E2, T09 |
| data slew | Liberty's 320 ps | met at both levels (T08E2: 1 pin over at SS and 19 at FF) | K07E2, T09 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_chan 1.2%, rdc_top 0.7% | K07E2, T09 |
| utilization, partition (cells and taps over the core) | 58% | 56.47% of 17,492 um2 (K04E 58.71%) | K07E2 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 53.93% of 167,524 um2 | T09 |
| channel between partitions | <= 12 um | 10.0 um | T09 |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; 0 router violations at both levels | K07E2, T09 |
| DRC and LVS | no marker beyond a stock block's | drc, lvs and routing pass at both levels (the top's drc on the windows that the command samples) | K07E2, T09 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_chan 0.27% from its pins; rdc_top 1.74% (12.2 mV) from the bumps of its 40 um checkerboard (A01: 8.14%) | K07E2, T09 |
| power over the workload | recorded | rdc_chan 15.58 mW, 6.78 mW of it the clock network (K04E 16.84 mW, A01 13.07 mW); rdc_top 146.7 mW, 127.0 mW of it in the SRAM models | K07E2, T09 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s, 12.53 a channel, short of the 14 that 48 tags would give over the loaded latency alone, because each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns) | A01; a8ca997, `make sim-turnaround` |
| line leaves after its last fragment reaches the top, without contention | 8 core cycles | 7 cycles, every one of 249 judged lines over the twelve runs | a8ca997, `make sim-monitors` |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 44,603 placed cells and taps in K07E2 at OUTSTANDING 48 | K07E2 |
| cells at the top's own level | estimate 20,000 | 24,086 synthesized (A01: 23,614 synthesized, 41,246 placed) | T09 |
| die outline of the top | 2.3:1, at most 173,500 um2 | 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um | T09 |

Figures of A01 and earlier runs that this pass did not measure again stay as they were. The
partition's tree is in `runs/k01_partition_gates.rst` and `runs/k07_partition_tree.rst`, its rebuild in
`runs/k04_partition_rebuild.rst`, the top's in `runs/t05_top_closure.rst`, `runs/t08_top_trunk.rst` and
`runs/t08e3_top_eco3.rst` (the third ECO stage, T09 and its hand-off).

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
