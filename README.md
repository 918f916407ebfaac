# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.


![rdc_top after detailed routing](runs/img/rdc_top_n04b.png)

The picture is the routed top of run N04B (see `runs/runs.rst`), drawn by `flow/image.py` from
its final DEF without fillers, decaps and taps: the four partitions along the south edge, the
eight bank SRAMs over the crossbar band, and the tag memory with the clk_core trunk in the north
centre. `runs/img/rdc_chan_k07e3.png` is the signed-off partition of run K07E3.

**Status: both levels are signed off at every target, and the release is 1.5.** `signoff run
--release` gives SIGNOFF PASS on the partition of run K07E3 and on the top of run N04B, which
`make signoff` built from synthesis on that partition. Every own check passes, each damaged input
fails, and `signoff/pending` is empty. The weaknesses that remain are listed under *Known
weaknesses*.

## Release 1.5

`make signoff` (`SIGNOFF_RECORD=1`) on a clean clone, the partition's build seeded from K07E3's
(the partition's flow of `7fc658e`, which `make` found up to date by content) and the top's
build empty: run N04 at `e5940ae` built the top from synthesis to GDS and signed off both
levels, with one own check failing (clk_core at 607.1 ps on partition 3's registers). Run N04B at
`d93944a`, in the same build, ran the top's fourth ECO stage again with the partitions' clk_core
registers counted, then final, GDS, both sign-offs and every own check: "21 passed, 0 failed"
(`runs/n04_top_on_k07e3.rst`). Both release runs (`signoff run --release`, from this
repository's root with the locked limits compared) read commit `a1b8560`: SIGNOFF PASS on the
partition (28 checks) and on the top (30 checks).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_top +18.9 ps (`u_pick.rd_slot_q[1]_reg` to `u_slots.poison_q[169]_reg`); flat over both levels +19.0 ps; rdc_chan +1.4 ps | N04B, K07E3 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_top +12.4 ps at SS, +13.1 ps at TT, +5.1 ps at FF; flat over both levels +8.4, +10.0 and +5.1 ps; rdc_chan +5.6 ps at FF | N04B, K07E3 |
| clk_core insertion and skew at every sink, partitions and SRAMs included | 595 ps, 100 ps at SS | 529.5 to 589.3 ps, skew 59.8 ps (TT and FF met); the partition alone 244.7 to 295.1 ps | N04B, K07E3 |
| clk_chN insertion and skew from the top pin | 350 ps, 80 ps at SS | 260.4 to 324.2 ps, skew 63.6 ps (TT and FF met); the partition alone 227.7 to 291.1 ps, skew 63.4 ps | N04B, K07E3 |
| clock slew | 60 ps (sign-off) | rdc_top 41.4 ps at TT; rdc_chan 56.3 ps; port skew met | N04B, K07E3 |
| data slew | Liberty's 320 ps | rdc_top 293.1 ps at SS, no pin over; rdc_chan met | N04B, K07E3 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01; N04's placement (`make check-gated-share`) |
| SLVT share of cells | <= 32% | rdc_top 1.1%, rdc_chan 8.9% | N04B, K07E3 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 53.97% of 167,524 um2 | N04B |
| utilization, partition (cells and taps over the core) | 58% | 56.47% of 17,492 um2 | K07E3 |
| channel between partitions | <= 12 um | 9.97 to 10.02 um | N04B |
| port buffer by its pin (own layout check) | within the south strip's 6.24 um | every port buffered, the farthest 6.09 um from its pin | N04B |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; routing, drc and lvs pass at both levels (the top's drc on the 353 of 1,764 windows that the command samples) | N04B, K07E3 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_top 1.69% VDD, 1.73% VSS (12.1 mV) from the bumps of its 40 um checkerboard; rdc_chan 0.33% VDD, 0.28% VSS | N04B, K07E3 |
| power over the workload | recorded | rdc_top 152.51 mW, each partition counted with the 16.97 mW of its own run | N04B, K07E3 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s, 12.53 a channel: each tag's return loop (11 channel cycles at the least) holds it 11.2 ns longer (Verification plan, section Throughput at 110 ns) | A01; a8ca997, `make sim-turnaround` |
| line leaves after its last fragment reaches the top, without contention | 8 core cycles | 7 cycles, every one of 249 judged lines over the twelve runs | a8ca997, `make sim-monitors` |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 44,603 placed cells and taps at OUTSTANDING 48 | K07E3 |
| cells at the top's own level | estimate 20,000 | 24,086 synthesized | N04B |
| die outline of the top | 2.3:1, at most 173,500 um2 | 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um | N04B |

Clock insertion is the project's own check (`make check-clock-tree-rdc_top`); it times the
partitions' registers flat over both sign-off netlists. The integration notes' clock region
table is N04B's.

The hand-off package is built from these databases by `make handoff HANDOFF_RUN=N04B`
(27 files, 1.1 GB, at commit `a1b8560` with a clean tree, after both release runs). Its readback
on its own netlists, parasitics and constraints equals sign-off's worst slack at every level,
mode and corner (0.0 ps apart), the owner's reading of the top's views passes at SS, TT and FF,
and `make handoff-damaged` fails on all three damaged copies.

## Known weaknesses

Each is in a run record or the design review, whose sections *Weaknesses found in the second
closure pass* and *Clock insertion at SS* list the rest (among them the ECO stages' delay cell
pass, which finds few endpoints); none is a missed target.

- The flow's FF setup figure is not sign-off's: its sessions load SS and FF together, so the
  host's virtual clock keeps its slow latency at FF and the host input `rsp_ready` reads up to
  -52.5 ps into the picker, which sign-off, timing FF alone, passes by +188.1 ps. The flow's
  repair still adds cells for these paths (not counted) (run record *N04*).
- The fourth ECO stage reads a partition's latest clk_core register from its view: the view's
  latest clock tree path over the late derate gave 253.9 ps on N04, against 255.4 ps timed flat,
  so the stage judges the partitions' registers 1.5 ps early (run record *N04*).
- The views read hold across the partition boundary up to 5.0 ps better than flat timing at SS
  (partition 1 to the top, N04B); flat timing passes.
- The top's flow does not repeat bit for bit from the clock tree stage on (run N01), and the
  power figure's parts do not add up (the design review, *Weaknesses found in the second closure
  pass*).
- `make signoff` from an empty build in a single pass at the present flow has not been run: it
  takes about 7 hours. N04 and N04B ran it in one build across two sessions, with the partition
  seeded from K07E3, which `make` found up to date by content. K07E3 is K07E2's build with the
  partition's SLVT stage run on it; N01 showed that the partition's flow rebuilds K07E2 bit for
  bit.

Earlier releases (1.4 and before, with what followed Release 1.4 up to N04), the closure passes
up to N03D, the makes from an empty build and T10's targets table are kept in
`runs/releases.rst`.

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
| `make test` | the landing checks, as CI runs them (bench, coverage, mutants, the latency bound, the timeout window on a damaged partition, the four-state reset check, the partition through global placement, early sign-off of both levels, floorplan and scan check) |
| `make signoff` | every level to GDS, `signoff run` on each, then every own check above; `SIGNOFF_RECORD=1` records the figures |
| `make flow-rdc_chan`, `make flow-rdc_top` | synthesis through detailed placement of one level |
| `make scan-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | scan stitch, clock tree, global and detailed route of one level, with corner reports |
| `make eco-rdc_chan`, `make eco-rdc_top` | the two post-route ECO stages: hold, slew, load, setup and slow clock leaves repaired on the routed database, then routed again; the second runs where the first left a violation |
| `make eco3-rdc_top` | the top's third ECO stage on the second's database: buffers at partition outputs on near-critical paths, slow loads and slow partition inputs split half way, far register clock pins moved to a nearer leaf, port buffers at their pins, then the second stage's setup and hold repair and reroute |
| `make eco4-rdc_top` | the top's fourth ECO stage: the clock roots, then the latest clk_core sink's deepest LVT or RVT clock cell, take their SLVT twins until the latest sink is at most 588 ps at SS, each partition's registers counted at its clk_core pin plus its view's latest clock tree path; no cell moves and no wire changes |
| `make final-rdc_chan`, `make final-rdc_top` | final database (from the last ECO stage), GDS and picture (and the partition's views) |
| `make handoff HANDOFF_RUN=NAME` | the hand-off package of both levels under `build/handoff`, read back against sign-off; `make handoff-damaged` shows its check failing |
| `make sim-monitors` | every bench run with the fill path's latency monitor (a line leaves at most 8 core cycles after its last fragment) |
| `make sim-timeout-damaged` | test=timeout on a copy of the partition whose timeouts strike one tick late, which must fail the bench's timeout window |
| `make sim-turnaround` | test=workload_110 with the monitors: read rate and each step of a tag's return loop per channel; `OUTSTANDING=N` builds the partition from a copy with that default |
| `make check-gated-share` | share of clk_core flops behind a regional gate over both levels |
| `make views-rdc_chan` | the partition's abstract LEF and one Liberty per corner, which the top reads |
| `make check-floorplan`, `make check-floorplan-top` | the placed partition and the floorplanned top against the plan's floorplan and scan targets |
| `make model` | the Murphi models of the channel protocol and the slot pipeline (outside CI, about 4 minutes) |
| `signoff run signoff/rdc_top.toml` | the sign-off of a level; `signoff/rdc_chan.toml` for the partition |

Build results go to `build/`. The specification is in `doc/` (reStructuredText), the run records
in `runs/`.
