M01: mutants of the first passing bench
=======================================

The first mutant run of the twelve-run bench caught 24 of the 30 mutants drawn over all
modules, against a bar of 26, and 17 of the 20 drawn in control logic.
The six survivors of the first draw were read one by one.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - outcome
   * - ``rdc_ffs.sv:18``, picker group find-first bit stuck at 1
     - group 15 is never chosen while a lower group has finished slots, so its lines starve
       under continuous traffic
     - caught: every run now bounds the wait of a finished line by two round-robin rounds of the
       picker (1,142 cycles), and test=exhaust drains full pools under new traffic
   * - ``rdc_chan.sv:220``, done_busy inverted in stat_busy
     - the partition gate can shut with the last fragment of a burst in its fill path
     - caught: test=wake ends 20 channel 3 fill bursts at stepped clock phases against a picker
       backlog of the same pair
   * - ``rdc_chan_issue.sv:95``, a taken issue left out of core_busy
     - the top's own gate term for a pending issue keeps the clock running, so only a second issue
       is delayed by two cycles, which the specification does not bound
     - survives
   * - ``rdc_icg.sv:8``, one store clock gate's clock inverted
     - the half entry is written half a cycle earlier with the same data
     - survives, timing only
   * - ``rdc_sync.sv:19``, hclk reset synchronizer shortened
     - ``ahb_hreadyout`` rises 2 cycles after ``hresetn`` instead of 4, inside the specified 4
     - survives, margin only
   * - ``rdc_chan_reset.sv:35``, core_request stuck at 0
     - the channel side is still held through the acknowledge path
     - survives

The run after the two new checks caught 26 of 30 and 17 of 20, and every bench run still passes.
Note that the catch of the done_busy mutant depends on a narrow clock-phase window: at the run's
seed 3 of the 20 bursts strand a line, so a later change to the design or bench can lose it.
The draw moved once during this work, when ``rst_core_n`` was registered in the partition, and
the new draw was the one that reached 26.

The protocol-model cases added to test=timeout, test=errors, test=resets and test=wake then
caught two more (the stuck core-reset request of the partition's reset hand-over and the
splitter's gate enable): 27 of 30 and 18 of 20.
