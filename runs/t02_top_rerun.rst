T02: the top on the F02 views with port buffers and partition-referenced channel ports
=====================================================================================

T02 is ``make final-rdc_top`` on the F02 partition views with the fixes that T00 called for
(commits of "Top: channel ports count from a virtual clock" and the two after it):

- Each channel's ports, and the partition scan chains on clk_chN, are timed against a virtual
  clock ``clk_chN_phy``.
  Its latency is the arrival of clk_chN at the partition's ``clk_ch`` pin in the session plus
  the partition's mean register arrival from that pin, which the partition's views run writes
  per corner (SS 333.9 ps, TT 266.2 ps, FF 229.6 ps for clk_ch; 245.1, 187.5 and 156.0 ps for
  clk_core).
  The budgets (470, 420 and 200 ps; 2,000 ps in shift) are unchanged.
- Every top port gets a buffer at its pin: ``buffer_ports`` for data ports, ``insert_buffer``
  for the clock ports and for ``scan_mode`` and ``scan_en``, which are held by case analysis.
- ``scan_en`` and ``scan_mode`` are freed from case analysis around slew repair, so the
  ``scan_mode`` net to the clock muxes is buffered (T00: 2.87 ns).
- Setup repair keeps buffers (``-skip_buffer_removal``).

The session ended during detailed routing, which ended the run; no routed database, GDS or
sign-off run came from T02.
Its figures from the flow's two-corner session (SS setup, SS and FF hold):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - place
     - 1,474 port buffers; the four constant ``chN_cmd_data[47]`` outputs have none; the virtual
       channel clocks' latency before the tree is 389.6 ps
   * - tree
     - setup -71.7 ps, worst ``scan_out[4]``; hold +5.17 ps; utilization 55%
   * - global route
     - no overflow (11.7% of the resources, 7 minutes); setup -116.5 ps at ``scan_out[4]``,
       20 endpoints, -333.6 ps in total; hold -48.2 ps (no hold repair at this stage);
       90,042 um2 of cells, 55%
   * - detailed route
     - 15,630 violations after the first iteration, cut in the second

Findings for closure (not acted on in this pass):

- ``scan_out[4]`` is partition 0's clk_ch scan chain end.
  It crosses the die from the west slot to the east scan pins, under the func output budget of
  200 ps.
- The clk_ch0 mux was placed far from partition 0's ``clk_ch`` pin, so repair buffered the wire.
  The top's clk_ch0 insertion was about 183 ps, against about 75 ps for the other channels
  (517 ps against 411 ps to the partition's registers in flat timing).
  Placing each channel mux and ``clk_chN_root`` at its partition's pin in the tree stage is the
  fix.

The flat timing check ran on T02's tree stage (``make FLAT_TOP_STAGE=cts
build/flat_timing/cts_signoff/flat/{func,shift}/SS/result``) and went end to end through the
hierarchical-pin branch of the channel constraints.
Its failures there come from the tree netlist, taken before the final stage renames nets (166
read warnings, 11 nets without parasitics), and from the partition's known misses.
The top's clk_core setup there was -22.3 ps.
