F01 and F02: the partition's first full sign-off runs
=====================================================

F01 ran ``signoff run signoff/rdc_chan.toml`` on the routed R03 partition (0 router violations,
GDS streamed from the final DEF).
It took 11 minutes, and 20 checks passed, among them drc, lvs, routing, equiv, rtl, gatesim,
power, ir and mutants.
Seven failed:

.. code-block:: text

   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": cmd_data[47]
   FAIL  crossings    fail other/rst_ch_n: rst_ch_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail slew/func/SS: 351 pins over; worst u_done.c_data[280]_reg/SI 0.4897 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: fill_ready, rst_ch_n
   FAIL  slack        fail setup/func/SS: -0.025546 ns, fill_ready to u_done.fill_data[224]_reg/D; 180 of 33248 endpoints miss
                      fail hold/func/FF: -0.063985 ns, u_store.g_entry[18].high[22]_reg/QN to u_store.g_entry[30].high[14]_reg/SI; 640 of 33219 endpoints miss
                      fail hold/shift/SS: -0.2632 ns, scan_in[5] to u_done.entries[53][3]_reg/SI; 53 of 33219 endpoints miss
   FAIL  exceptions   fail reasons: 1 of 14 exceptions have no reason
   FAIL  sdc          fail input_delay/shift: scan_in[0]: [-0.2829, 5.717] ns against the mean clock arrival at SS (min at most 0, max at least 6)
   ERROR record       runs/signoff.csv has no row for rdc_chan

Fixes before F02
----------------

* ``cmd_data[47]`` is the command tag's top bit, constant 0 with 48 tags, and is now listed
  under ``[[allow]]`` with that reason.
* The shift-mode crossing entry for ``rst_ch_n`` was removed, because the command searches only
  the functional mode for crossings.
* Input ports are buffered by their pins at placement (202 ``BUFx4f_ASAP7_75t_L``), and the
  buffers are marked ``dont_touch`` so that repair cannot take them off a critical port.
* Slew and load are repaired on the global routes as well, because routed wires took the chain
  links and long repair buffers past the cells' 320 ps limit, which placement had not shown.
* ``fill_ready`` is given an input delay of 550 ps instead of 750 ps.
  At the top it is one AND of the crossbar's own flops beside the partition, and it steers the
  267 flops of the fill output register.
* In shift the chain ends are timed from their own chain's mean clock arrival, as the command
  reads every port budget, instead of from the tester's ideal scan_clk.
* Each crossing exception has a reason of its own right above it.
* The outline grew to 143.5 x 119.9 um, because the routed cells and taps held 59.05% of the
  core (9,845 um2 of 16,770 um2).

F01's clock figures at SS from its own extraction: mean clk_core arrival 283 ps, mean clk_ch
arrival 336 ps, skew 154 ps.
Power 12.96 mW over the workload, static IR drop 0.25% (1.75 mV) fed from the partition's M5 pins.

F02
---

F02 ran with ``--record`` on the rebuilt partition and took 10 minutes.
Structure, crossings, sdc and exceptions now pass, so do the port buffers and all but 46 of
the data slews.
What fails is the fragment store's gated clock nets and the hold of the shift links among them:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 46 pins over; worst clkbuf_4_1_0_u_store.g_entry[42].clk_low/A 0.5726 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.075577 ns, u_cmd.cmd_data[46]_reg/QN to u_store.g_entry[39].u_gate_low.u_cell/ENA; 4 of 33248 endpoints miss
                      fail hold/func/FF: -0.064728 ns, u_store.g_entry[38].low[27]_reg/QN to u_store.g_entry[42].low[35]_reg/SI; 396 of 33219 endpoints miss
   FAIL  clocks       fail slew/func/TT: 69.679 ps (at most 60), u_store.g_entry[2].low[125]_reg/CLK; 3 of 16490 pins over

.. list-table:: F01 against F02
   :header-rows: 1

   * - figure
     - F01
     - F02
   * - setup SS (worst, failing endpoints)
     - -25.5 ps, 180
     - -75.6 ps, 4
   * - hold FF
     - -64.0 ps, 640
     - -64.7 ps, 396
   * - hold shift SS
     - -263.2 ps, 53
     - -34.0 ps, 23
   * - data pins over the slew limit at SS
     - 351
     - 46
   * - clock skew (sign-off's figure)
     - 154 ps
     - 209 ps
   * - utilization
     - 59.05%
     - 57.51%
   * - power, IR drop
     - 12.96 mW, 0.25%
     - 13.07 mW, 0.27%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The deck ran on 39 of the die's 195 windows in both runs, as the command chooses.
Every store gate drives one unbuffered branch net across the partition, because each entry's
bits sit by their read muxes.
That net sets the clk_ch spread, the clock slew, the data slew behind it and most hold misses,
and splitting each gate by region is the first task of closure.

Worst F02 setup path at SS, from the command's own report (launch clock path cut short)::

   Startpoint: u_cmd.cmd_data[46]_reg (rising edge-triggered flip-flop clocked by clk_ch)
   Endpoint: u_store.g_entry[39].u_gate_low.u_cell (rising clock gating-check end-point clocked by clk_ch)
        1    2.4833    0.0413    0.0350    0.2880 ^ _48123_/GCLK (ICGx1_ASAP7_75t_R)
                       0.0190    0.0025    0.3528 ^ u_cmd.cmd_data[46]_reg/CLK (SDFHx1_ASAP7_75t_L)
        3    2.6685    0.0429    0.0739    0.4266 v u_cmd.cmd_data[46]_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.5303    0.0112    0.0401    0.4667 v hold9528/Y (BUFx2_ASAP7_75t_R)
        1    0.8531    0.0119    0.0293    0.4960 v hold4912/Y (BUFx2_ASAP7_75t_R)
       25   26.9846    0.1222    0.0600    0.6654 v _41964_/Y (AO211x2_ASAP7_75t_SL)
        1   29.4826    0.3844    0.1333    0.9943 ^ _42302_/Y (INVx1_ASAP7_75t_L)
                       0.4298    0.0725    1.0668 ^ u_store.g_entry[39].u_gate_low.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                 0.0014    1.1134 ^ u_store.g_entry[39].u_gate_low.u_cell/CLK (ICGx1_ASAP7_75t_R)
                                -0.1089    0.9912   library setup time

The path carries two hold buffers that repair put on the shift link through the same flop, and
ends on an ``INVx1`` that drives 29.5 fF of wire to the gate, which a routed repair of the enable
net would size up.

Global route of F02 had no overflow; at the end of the repairs it used 43% of M2, 42% of M3, 45%
of M4 and 16% of M5 (the router's final congestion report).
