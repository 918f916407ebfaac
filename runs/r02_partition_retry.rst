R02 to R04: the fill register, the larger outline and the partition's gated clock nets
=====================================================================================

R01 missed setup by 75 ps on ``fill_ready`` and its utilization after the tree was 64.5%.
Three runs through global route followed (``make grt-rdc_chan``; R04 in a scratch folder).

Cause and fix of the setup miss
-------------------------------

The worst R01 path ran from the ``fill_ready`` port to the clock gate of the fill output
register (``u_done.take``).
A clock gate's enable is checked at the gate's own clock pin, about 170 ps ahead of the leaves,
so the port's 750 ps input delay left no room.
Synthesis now keeps every register whose enable a port steers within the cycle as flops with a
hold mux (``port_steered_enables`` in each level's synthesis settings), and the enable reaches
only flops, as the interface specifies.
It applies to ``u_done.take`` in the partition (267 flops) and ``u_pick.rsp_load`` at the top.
The RTL did not change.
The outline grew from 134.6 x 111.8 um to 141.8 x 118.3 um, sized from R01's 9,711 um2 of cells at
58%.

Gated branch nets
-----------------

After R02 the clk_core spread at global route was 155 ps, against 23 ps after the tree.
The late sinks were ``u_done.c_data`` flops behind one gate.
Its branch net reached 16 leaf buffers over about 60 x 45 um with no buffer in between, and the
farthest leaf buffer saw 195 ps, of which about 170 ps was wire::

     16   70.9   25.4   62.0  256.6 ^ clkbuf_2_1_0__31459_/Y (BUFx16f_ASAP7_75t_L)
     13   14.6   33.0  195.4  452.0 ^ clkbuf_leaf_21__31459_/Y (BUFx16f_ASAP7_75t_L)

R03 builds the tree with ``-distance_between_buffers 60 -balance_levels -apply_ndr none``
(the non-default rules were dropped at global route anyway).
That cured clk_core (spread 56 ps) but not clk_ch: the fragment store's entry gates drive the
same kind of net, whose flops are spread over the width of the partition because each bit of an
entry sits by its read mux::

     16   80.5   49.3   39.0  328.3 ^ clkbuf_0_u_store.g_entry[8].clk_high/Y (BUFx16f_ASAP7_75t_L)
     13   11.9   29.5  173.0  501.3 ^ clkbuf_4_14__f_u_store.g_entry[8].clk_high/Y (BUFx16f_ASAP7_75t_L)

R04 added ``repair_clock_nets -max_wire_length 60`` after the tree and made it worse, so it was
not kept.
R03 went on to detailed routing.
Splitting each store gate by placement region, so that no gated net spans the partition, is the
fix left for closure.

.. list-table:: Global route, SS setup and SS/FF hold (ps: WNS / TNS, failing endpoints)
   :header-rows: 1

   * - check
     - R01
     - R02
     - R03
     - R04
   * - setup clk_core
     - -75.0 / -88.7 (3)
     - -11.5 / -482.5 (133)
     - -24.8 / -1,295.8 (157)
     - -20.7 / -2,161.5 (229)
   * - setup clk_ch
     - -6.7 / -7.6 (2)
     - -16.0 / -31.2 (3)
     - +3.6
     - -16.9 / -85.1 (8)
   * - hold SS clk_core, clk_ch
     - -17.0 (2), -59.9 (48)
     - -46.6 (10), +16.5
     - +19.7, -43.0 (42)
     - +28.7, -47.5 (22)
   * - hold FF clk_core, clk_ch
     - -36.5 (111), -77.2 (267)
     - -94.9 (450), -11.7 (35)
     - -24.0 (172), -67.1 (684)
     - -21.0 (143), -71.7 (131)
   * - clk_core latency SS, spread
     - 300 to 385, 85
     - 259 to 414, 155
     - 263 to 319, 56
     - 263 to 327, 64
   * - clk_ch latency SS, spread
     - 291 to 414, 122
     - 322 to 402, 80
     - 321 to 466, 145
     - 297 to 454, 157
   * - utilization
     - 64.5%
     - 57.8%
     - 59.0%
     - 58.9%

None of the runs had overflow at global route.
Latency figures are the flow's own report from global-route parasitics, not the sign-off
extraction.
