# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_top after detailed routing](runs/img/rdc_top_a01.png)

The picture is the routed top of run A01 (see `runs/runs.rst`), drawn by `flow/image.py` from its
final DEF without fillers, decaps and taps: the four partitions along the south edge, the eight
bank SRAMs over the crossbar band, and the tag memory with the clk_core trunk in the north
centre. `runs/img/rdc_chan_final.png` is the routed partition of the same run.

**Status: not signed off.** Run A01 is `make signoff` from a clean checkout. It builds both levels
to GDS at full size, runs the full sign-off command on each level in both modes at SS, TT and FF,
and then runs every own check and flat timing. It ends with 15 of its 20 steps passed.

- Partition: SIGNOFF OPEN, 23 checks pass; slack, clocks and electrical are open.
- Top: SIGNOFF FAIL in A01's own run. Part of that came from its configuration: a wrong path to
  the partition's GDS, and register-map constants not yet listed. Both were corrected. The full
  command then ran again on A01's layout (run A02) and gave SIGNOFF OPEN, with 23 checks passing.
- Open at the top: setup (-6.9 ps), hold (-49.2 ps at FF), data and clock slew, static IR drop
  (8.1%), the rtl check's register pairing, and the levels check, which waits on the
  partition.

Every miss is listed with its figure in `signoff/pending`, and the run record
`runs/a01_end_to_end.rst` gives the diagnosis. The RTL is frozen.

## RTL freeze

The RTL (`rtl/` and `macros/`) is frozen at commit `ead4566`, the last change to it. The first
full pass called for no further RTL change: the fill register's clock-gate timing was solved in
synthesis. From here an RTL change needs a reason from a report, a review or a failing test,
given in its commit message and in a run record under `runs/`.

## Targets against results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, sign-off extraction | WNS >= 0 | rdc_chan -75.6 ps on 4 endpoints (TT and FF met); rdc_top -6.9 ps on 2 endpoints (partition 0's issue_ready into a clock-gate enable), -28.4 ps flat | A01 |
| hold at SS, TT and FF, func and shift | >= 0 | rdc_chan -34.0 ps SS, -64.7 ps FF (396 endpoints); rdc_top -31.3 ps SS, -49.2 ps FF (144 endpoints, scan links into crossbar flops), shift output hold -7.3 ps at FF | A01 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | rdc_chan alone 253 to 306 ps, 53 ps at SS; over the top with its partitions 528 to 656 ps, skew 127 ps at SS (over) | A01 |
| clk_chN insertion and skew | 350 ps, 80 ps | 376 to 586 ps, skew 209 ps at SS at the top (over); the partition's own tree takes 296 to 505 ps | A01 |
| clock slew | 60 ps (sign-off) | rdc_chan 69.7 ps at TT on 3 pins (over); rdc_top 107.1 ps at TT on 10 crossbar flops (over) | A01 |
| data slew | Liberty's 320 ps | rdc_chan 46 pins over at SS, worst 573 ps; rdc_top 329 pins over at SS, worst 1.445 ns on one tie-low net | A01 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | rdc_chan 1.8%, rdc_top 0% | A01 |
| utilization, partition (cells and taps over the core) | 58% | 57.5% | A01 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 54.96% of 163,800 um2 (over) | A01 |
| channel between partitions | <= 12 um | 10.0 um | A01 |
| routing layers | M5 partition, M7 top | partition M2 to M5, top M2 to M7; 0 router violations at both levels | A01 |
| DRC and LVS | no marker beyond a stock block's | rdc_chan 0 and pass; rdc_top LVS passes (traced to the cells' pins); DRC has no marker beyond a stock block's rules on the 348 of 1,736 windows that the command samples | A01, A02 |
| static IR drop | 3% (2.5% top, 0.5% partition) | rdc_chan 0.27% from its pins; rdc_top 8.14% VDD, 6.73% VSS (over) | F02, A01 |
| power over the workload | recorded | rdc_chan 13.07 mW; rdc_top 136.17 mW with its four partitions at 13.07 mW each | A01 |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | A01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s | A01 |
| coverage of lines and branches | >= 90% | 100% and 100% | A01 |
| mutants caught | 26 of 30, 14 of 20 | 90% of the drawn mutants and 90% of the control mutants (rdc_top run) | A01 |
| cells per partition | estimate 23,000 | 33,636 synthesized, 46,311 routed at OUTSTANDING 48 | F02 |
| cells at the top's own level | estimate 20,000 | 23,614 synthesized, 41,246 placed | A01 |
| die outline of the top | 2.3:1 | 618.35 x 271.08 um (2.28:1), core 614.0 x 266.8 um | A01 |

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
