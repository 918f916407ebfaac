# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_chan after detailed routing](runs/img/rdc_chan_final.png)

The picture is the routed partition of run F02 (see `runs/runs.rst`), drawn by `flow/image.py`
from its final DEF. `runs/img/rdc_top_t00.png` is the routed top of run T00, in which the filler
cells hide the wiring.

**Status: not signed off.** The partition is routed at full size, streamed to GDS and run through
the full sign-off command in both modes at SS, TT and FF (run F02): 23 checks pass, and slack,
clocks and electrical fail. The top was routed and streamed once (T00) on the partition views
from before F02, and part of the sign-off command was run on it. Its rerun on the current views
(T01) reached detailed routing. The top's current routed database and GDS, its full sign-off run,
flat timing over both sign-off netlists and `make signoff` end to end are not done yet. What
fails or was not run is listed with its figure in `signoff/pending`. The RTL is frozen.

## RTL freeze

The RTL (`rtl/` and `macros/`) is frozen at commit `ead4566`, the last change to it. The first
full pass called for no further RTL change: the fill register's clock-gate timing was solved in
synthesis. From here an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and in a run record under `runs/`.

## Targets against results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_chan -75.6 ps on 4 endpoints (TT +68.3, FF +100.3 met); rdc_top T00 clk_core -11.4 ps, channel ports -454.9 ps from the clock edge | F02, T00 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_chan -34.0 ps SS, -64.7 ps FF (396 endpoints); rdc_top T00 -317.1 ps at SS on channel and scan ports | F02, T00 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | rdc_chan alone 253 to 306 ps, 53 ps at SS; top T00 569 to 701 ps at SS after global route (over), partition sinks counted at their own insertion | F02, T00 |
| clk_chN insertion and skew | 350 ps, 80 ps | rdc_chan alone 296 to 505 ps, 209 ps at SS (over) | F02 |
| clock slew | 60 ps (sign-off) | rdc_chan 69.7 ps at TT on 3 pins (over); rdc_top T00 129.9 ps on 14 pins (over) | F02, T00 |
| data slew | Liberty's 320 ps | rdc_chan 46 pins over at SS, worst 573 ps; rdc_top T00 108 pins, worst 2.87 ns on the unbuffered scan_clk net | F02, T00 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_chan 1.8%, rdc_top 0% after placement | F02, P04 |
| utilization, partition (cells and taps over the core) | 58% | 57.5% | F02 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 54.06% at placement (over), 55.0% after global route | T00 |
| channel between partitions | <= 12 um | 10.0 um | T00 |
| routing layers | M5 partition, M7 top | partition M2 to M5, 0 router violations; top M2 to M7, 0 router violations on the earlier views | F02, T00 |
| DRC and LVS | no marker beyond a stock block's | rdc_chan 0 and pass; rdc_top not run | F02, T00 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_chan 0.27% from its pins; rdc_top not run | F02, T00 |
| power over the workload | recorded | rdc_chan 13.07 mW; rdc_top not run | F02, T00 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | B01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s | B01 |
| coverage of lines and branches | >= 90% | 100% and 100% (617 lines, 229 branches) | F02 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | F02 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 46,311 routed at OUTSTANDING 48 | F02 |
| cells at the top's own level | estimate 20,000 | 23,069 synthesized | S01 |
| die outline of the top | 2.3:1 | 618.35 x 271.08 um (2.28:1), from this pass's areas | T01 |

The partition's misses all come from the fragment store's entry clock gates, each of which
drives one unbuffered branch net across the partition (record F01 and F02 in `runs/`).

## Own checks

The sign-off command does not measure these, so the project's own scripts do. Each was seen to
fail on a damaged input (`make check-*-damaged`, `make sim-*-damaged`, `make flat-timing-damaged`).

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
| `make test` | the landing checks, as CI runs them (bench, coverage, mutants, the four-state reset check, the partition through global placement, early sign-off of both levels, floorplan and scan check) |
| `make signoff` | every level to GDS, `signoff run` on each, then every own check above; `SIGNOFF_RECORD=1` records the figures |
| `make flow-rdc_chan`, `make flow-rdc_top` | synthesis through detailed placement of one level |
| `make scan-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | scan stitch, clock tree, global and detailed route of one level, with corner reports |
| `make final-rdc_chan`, `make final-rdc_top` | final database, GDS and picture (and the partition's views) |
| `make check-gated-share` | share of clk_core flops behind a regional gate over both levels |
| `make views-rdc_chan` | the partition's abstract LEF and one Liberty per corner, which the top reads |
| `make check-floorplan`, `make check-floorplan-top` | the placed partition and the floorplanned top against the plan's floorplan and scan targets |
| `make model` | the Murphi models of the channel protocol and the slot pipeline (outside CI, about 4 minutes) |
| `signoff run signoff/rdc_top.toml` | the sign-off of a level; `signoff/rdc_chan.toml` for the partition |

Build results go to `build/`. The specification is in `doc/` (reStructuredText), the run records
in `runs/`.
