# Wrangell-RDC

Wrangell-RDC is the read combiner of a CXL memory expander. It takes host reads of one to four
64-byte lines, splits them into 32-byte fragments over four LPDDR5X-8533 x16 channels, merges the
returned fragments in eight 64x256 SRAM banks, and returns whole lines out of order on a 512-bit
port, one line in and one line out per cycle of its 1.0 GHz core clock. It is implemented in ASAP7
as the top `rdc_top` (splitter, slot table, crossbar, picker, tag memory, register block, clock
gates) with four copies of the hardened channel partition `rdc_chan`.

![rdc_top after detailed placement](runs/img/rdc_top_place.png)

The picture is the placed top of run P04 (see `runs/runs.rst`), drawn by `flow/image.py` from the
placed DEF.

**Status: not signed off.** Both levels are synthesized at full size and placed at the real
clock periods. The partition also has its scan chains, clock trees and a global route; the top
has neither yet. Detailed routing, GDS and the full sign-off run are not done, so several
targets below are not measured. The RTL is not frozen.

## Targets against results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | WNS >= 0 at sign-off | rdc_chan +60.4 ps, rdc_top +64.7 ps | P03, P04 |
| clk_ch setup at SS, placed, ideal clocks | WNS >= 0 at sign-off | rdc_chan +22.2 ps, rdc_top +375.1 ps | P03, P04 |
| hold at SS and FF | >= 0 | partition after its tree: +24.2 ps SS, +5.5 ps FF; after global route -59.9 ps SS, -77.2 ps FF | C01, R01 |
| clk_core insertion and skew at every sink | 595 ps, 100 ps | partition only, global route: 300 to 385 ps (spread 85 ps); top not built | R01 |
| clk_ch insertion and skew | 350 ps, 80 ps | partition only, global route: 291 to 414 ps (spread 122 ps, over) | R01 |
| port budgets and uncertainty | as specified | in the SDC; early sign-off sdc check passes at both levels | E01 |
| clk_core flops behind a regional gate | >= 85% | 99.5% (13,973 of 14,049, partitions included) | G01 |
| SLVT share of cells | <= 32% | 0% at both levels | P03, P04 |
| utilization, partition | 58% | 53.8% after placement, 64.5% after tree and hold repair (over) | P03, R01 |
| utilization, top (cells, SRAMs, partitions over the core) | 54% | 54.0% after placement | P04 |
| channel between partitions | <= 12 um | 10.0 um | P04 |
| routing layers | M5 partition, M7 top | not routed | |
| static IR drop | 3% (2.5% top, 0.5% partition) | not measured | |
| sustained read throughput, bench `read_gbps` | >= 60 GB/s | 63.49 GB/s | B01 |
| read throughput at 110 ns, `read_gbps_110` | recorded | 50.14 GB/s | B01 |
| cells per partition | estimate 23,000 | 33,133 at OUTSTANDING 48 | S01 |
| cells at the top's own level | estimate 20,000 | 23,069 | S01 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | M01 |

What is still open, with its figure, is listed in `signoff/pending` (nothing yet, because the
landing checks only reach placement) and in the table of `runs/runs.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU make and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
The protocol models need rumur (`make model-tools` installs it).

## Use

| command | does |
|---|---|
| `make test` | the landing checks, as CI runs them (bench, mutants, the partition through global placement, early sign-off of both levels, floorplan and scan check) |
| `make flow-rdc_chan`, `make flow-rdc_top` | synthesis through detailed placement of one level |
| `make scan-rdc_chan`, `make cts-rdc_chan`, `make grt-rdc_chan` | the partition's scan stitch, clock tree and global route |
| `make check-gated-share` | share of clk_core flops behind a regional gate over both levels |
| `make views-rdc_chan` | the partition's abstract LEF and one Liberty per corner, which the top reads |
| `make check-floorplan`, `make check-floorplan-top` | the placed partition and the floorplanned top against the plan's floorplan and scan targets |
| `make model` | the Murphi models of the channel protocol and the slot pipeline (outside CI, about 4 minutes) |
| `signoff run signoff/rdc_top.toml` | the sign-off of a level; `signoff/rdc_chan.toml` for the partition |

Build results go to `build/`. The specification is in `doc/` (reStructuredText), the run records
in `runs/`.
