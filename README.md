# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_top after detailed routing](runs/img/rdc_top_t05.png)

The picture is the routed top of run T05 (see `runs/runs.rst`), drawn by `flow/image.py` from its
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
- Top: the latest top figures are T05's, built on an earlier partition (K01E); see
  `runs/t05_top_closure.rst`. No top has been signed off on K07E2, so the top's `levels` check
  and its other misses in `signoff/pending` stay open.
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
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_chan +1.4 ps (TT and FF met); rdc_top -8.2 ps on 2 endpoints (partition 0's issue_ready into a clock-gate enable) and -3.8 ps on output scan_out[5] | K07E2, T05 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_chan met (FF +5.6 ps); rdc_top -12.8 ps at FF on 21 SRAM write-data inputs, -0.7 ps at TT on one scan link, SS met; shift output hold met | K07E2, T05 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | rdc_chan alone 244.7 to 295.1 ps, 50.4 ps at SS; over the top (on K01E) see `runs/t05_top_closure.rst` | K07E2, T05 |
| clk_chN insertion and skew | 350 ps, 80 ps | the partition's own tree 272.2 to 350.1 ps, skew 77.8 ps at SS (0.1 ps over); with the top's port buffer, scan mux and pin buffer over 350 ps (see the records) | K07E2, T05 |
| clock slew | 60 ps (sign-off) | rdc_chan 57.2 ps at TT; rdc_top 145.7 ps at TT on 13 crossbar flop clock pins (over), and one port register 0.7 ps over the 50 ps port skew at FF | K07E2, T05 |
| data slew | Liberty's 320 ps | rdc_chan met; rdc_top 121 pins over at SS, worst 541 ps (A01: 329 pins, worst 1.445 ns) | K07E2, T05 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_chan 1.2%, rdc_top 0.5% | K07E2, T05 |
| utilization, partition (cells and taps over the core) | 58% | 56.47% of 17,492 um2 (K04E 58.71%) | K07E2 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 53.87% of 167,524 um2 | T05 |
| channel between partitions | <= 12 um | 10.0 um | T05 |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; 0 router violations at both levels | K07E2, T05 |
| DRC and LVS | no marker beyond a stock block's | rdc_chan drc, lvs and routing pass (K07E2); rdc_top lvs passes (traced to the cells' pins), drc not run on T05 (A02: no marker beyond a stock block's rules on the 348 of 1,736 windows that the command samples) | K07E2, T05, A02 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_chan 0.27% from its pins; rdc_top 1.67% (11.67 mV) from the bumps of its 40 um checkerboard (A01: 8.14%) | K07E2, T05 |
| power over the workload | recorded | rdc_chan 15.58 mW, 6.78 mW of it the clock network (K04E 16.84 mW, A01 13.07 mW); rdc_top 136.17 mW in A01, not recorded on T05 | K07E2, A01 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s | A01 |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 44,603 placed cells and taps in K07E2 at OUTSTANDING 48 | K07E2 |
| cells at the top's own level | estimate 20,000 | 23,614 synthesized, 41,246 placed | A01 |
| die outline of the top | 2.3:1, at most 173,500 um2 | 624.78 x 274.32 um (2.28:1, 171,390 um2), core 620.5 x 270.0 um | T05 |

Figures of A01 and earlier runs that this pass did not measure again stay as they were. The
partition's tree is in `runs/k01_partition_gates.rst` and `runs/k07_partition_tree.rst`, its rebuild in
`runs/k04_partition_rebuild.rst`, the top's in `runs/t05_top_closure.rst`.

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
| `make test` | the landing checks, as CI runs them (bench, coverage, mutants, the latency bound, the four-state reset check, the partition through global placement, early sign-off of both levels, floorplan and scan check) |
| `make signoff` | every level to GDS, `signoff run` on each, then every own check above; `SIGNOFF_RECORD=1` records the figures |
| `make flow-rdc_chan`, `make flow-rdc_top` | synthesis through detailed placement of one level |
| `make scan-LEVEL`, `make cts-LEVEL`, `make grt-LEVEL`, `make route-LEVEL` | scan stitch, clock tree, global and detailed route of one level, with corner reports |
| `make eco-rdc_chan`, `make eco-rdc_top` | the two post-route ECO stages: hold, slew, load, setup and slow clock leaves repaired on the routed database, then routed again; the second runs where the first left a violation |
| `make final-rdc_chan`, `make final-rdc_top` | final database (from the ECO stage), GDS and picture (and the partition's views) |
| `make handoff HANDOFF_RUN=NAME` | the hand-off package of both levels under `build/handoff`, read back against sign-off; `make handoff-damaged` shows its check failing |
| `make sim-monitors` | every bench run with the fill path's latency monitor (a line leaves at most 8 core cycles after its last fragment) |
| `make check-gated-share` | share of clk_core flops behind a regional gate over both levels |
| `make views-rdc_chan` | the partition's abstract LEF and one Liberty per corner, which the top reads |
| `make check-floorplan`, `make check-floorplan-top` | the placed partition and the floorplanned top against the plan's floorplan and scan targets |
| `make model` | the Murphi models of the channel protocol and the slot pipeline (outside CI, about 4 minutes) |
| `signoff run signoff/rdc_top.toml` | the sign-off of a level; `signoff/rdc_chan.toml` for the partition |

Build results go to `build/`. The specification is in `doc/` (reStructuredText), the run records
in `runs/`.
