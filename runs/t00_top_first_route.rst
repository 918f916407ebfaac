T00: the top's first route, on the partition views before F02
=============================================================

``rdc_top`` was taken through scan, its planned clock tree, global and detailed routing and GDS
(``make final-rdc_top``) on the partition views written at 06:05, from the routed R03
partition.
The partition was rebuilt as F02 during that run, with a larger outline, so T00's GDS places
the new partition layout in slots sized for the old one and is not valid at the partition
edges.
Its database is consistent with the abstract it was built from, and a part of the sign-off
command was run on it to find the top's faults ahead of the rerun.

.. list-table:: Flow figures (ps; own two-corner session, then the committed SDC one corner a session)
   :header-rows: 1

   * - stage
     - cells (11,804 taps)
     - utilization
     - clk_core setup / hold, SS
     - clk_core setup / hold, FF
   * - place
     - 38,809
     - 54.1%
     - +15.6 ideal
     -
   * - tree
     - 52,652
     - 54.9%
     - +9.3 / +11.7
     - +6.6 / +6.5
   * - global route
     - 53,457
     - 55.0%
     - +0.7 / -24.0 (33)
     - -2.8 / -33.9
   * - detailed route
     - 304,071 with fill
     -
     - -11.4 / -14.6
     - -30.2 (146) / -28.1

Global route had no overflow once the crossbar band and the pair channels were widened to 24 um
(at 15 and 16 um it overflowed by 4,613 and then 1,004 gcell tracks).
Detailed routing ended with 0 violations and 0 antenna violations after 37 minutes.
After the tree the clk_core sinks spread from 568 to 604 ps at SS, and after global route
from 569 to 701 ps, because the branch to bank pair 0 grew.
Scan has three clk_core chains of 2,156, 2,156 and 2,157 flops and one hclk chain of 634.

The sign-off command, run on T00 with ``--only`` for structure, crossings, placement, grid,
parasitics, electrical, slack, corners, macros, clocks, constrained, exceptions and sdc, took
9 minutes:

.. code-block:: text

   ERROR structure    error run: yosys exited with 1: ... Cannot add cell `\clk_ch0_root' because a signal with the same name was already created
   FAIL  parasitics   fail SS: 11 of 45665 loaded nets have no or partial parasitics (unrouted or open?): clk_ch3_root, clk_ch2_root, ...
   FAIL  electrical   fail slew/func/SS: 108 pins over; worst u_clocks.g_ch_mux[0].u_mux.u_mux/B2 2.866 ns (at most 0.32)
                      fail port_buffers: 627 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ...
   FAIL  slack        fail output_setup/func/SS: -0.45485 ns, u_chan0/scan_out[4] to scan_out[4]; 208 of 781 endpoints miss
                      fail hold/func/SS: -0.31714 ns, scan_in[22] to u_chan3/scan_in[4]; 581 of 17011 endpoints miss
   FAIL  macros       fail lef/rdc_chan: 611 differences from the LEF that the layout was made with
   FAIL  clocks       fail slew/func/TT: 129.89 ps (at most 60), u_xbar.wr_data[1631]_reg/CLK; 14 of 7103 pins over
   PASS  placement, grid, corners, constrained, exceptions, sdc

The tree's nets carried the names of their buffers, which stopped the netlist reader and the
SPEF reader, so the final stage now renames every net named like an instance (11 nets).
The flow buffers no top port yet.
The pins over the slew limit are on the scan_mode net, which reaches the clock muxes' select
pins (B2 and the select inverter) with no buffer, because the flow held it by case analysis
through every slew repair.
This record first named the scan_clk net there; the mux's pins show scan_mode, and the scan_clk
path has buffers.
The channel ports are timed from the ideal clock edge, because clk_chN reaches no register of
the top's own, while the partitions' registers see that clock about 410 ps later; the flow's
repair sessions count them from the partitions' clk_ch pins plus the view's insertion, but the
committed SDC does not yet.

A rerun of the top on the F02 views (T01, die 618.35 x 271.08 um) finished global route with no
overflow (12% of the derated resources) and worst slacks of -133.7 ps setup and -42.5 ps hold in
the flow's two-corner session, and its detailed routing had started when this pass ended.
Its hold repair at global route had not left its first iteration after 40 minutes, so hold
repair at that stage is switched off for the rerun and left to an ECO.
