P02: the partition's core reset pin
===================================

The first placement of ``rdc_chan`` with the committed func constraints missed clk_core by 80 ps.
Every failing endpoint started at the ``rst_core_n`` port::

   750.00  750.00 v input external delay
    25.56  775.56 v rst_core_n (in)
    31.94  807.51 v _31862_/Y (AND3x1_ASAP7_75t_L)
   ...
    32.43 1021.82 ^ _46656_/Y (OA211x2_ASAP7_75t_L)
           1021.87 ^ u_cfg.held[7]_reg/D (SDFHx1_ASAP7_75t_L)
                   -80.21   slack (VIOLATED)

The partition's input budget gives the top 750 ps of each boundary cycle, because the plan has
every partition port registered next to its pin.
``rst_core_n`` was the one input that went straight into logic: it fed the reset hand-over and
eight cells of reset terms before reaching the configuration and completion-queue registers.

The pin is now registered in ``rdc_chan`` before any use (commit "Partition: register
rst_core_n at its pin").
The partition's reset then takes effect one core cycle later, which the 64 ns minimum reset
length covers.
All twelve bench runs still pass.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - failing endpoints
     - clk_ch WNS (ps)
   * - P02
     - -80.2
     - -2,498.8
     - 51
     - +56.0
   * - P03
     - +60.4
     - 0
     - 0
     - +22.2

P03 also has setup repair after ``repair_design`` in the place stage; before that repair it read
+59.2 ps on clk_core, so the register made the difference.
The worst path of P03 on clk_ch is ``u_done.wake_reg`` to the ``wake`` output (+22 ps), a flop
placed away from its north pin, and on clk_core ``cfg_load`` to ``stat_busy_reg`` (+60 ps).
At the top (P04) the worst path is the splitter's line-address incrementer,
``u_split.head_addr[9]_reg`` to ``u_split.upper_inc[45]_reg``, 15 cells, +64.7 ps.
Hold was not checked, because the clocks are still ideal.
