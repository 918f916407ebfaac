S01: cell counts at the first synthesis
=======================================

The partition was synthesized at full size with Yosys and ABC (LVT first, adders as
Kogge-Stone trees, clock gates inferred per register word) at three values of ``OUTSTANDING``.
The value 48 is the RTL default; 64 and 96 were set by a parameter in scratch runs.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - cells
     - flops
     - logic
     - clock gates
     - area (um2)
   * - 48
     - 33,120
     - 16,489
     - 15,977
     - 269
     - 6,692
   * - 64
     - 42,043
     - 21,300
     - 20,025
     - 333
     - 8,618
   * - 96
     - 61,885
     - 31,580
     - 29,395
     - 525
     - 12,752

The plan's estimate of 23,000 cells per partition is not reached at any allowed value.
The fragment store alone is 12,288 flops at 48, and the 256-bit read of the store entry by tag,
which the estimate left out, takes about 10,000 cells.
48 is the value nearest 23,000, so ``OUTSTANDING`` stays 48.
The current RTL gives 33,133 cells at 48 (one more flop, the registered ``rst_core_n``).
At the workload's 80 ns loaded latency 48 tags carry a channel's full 17.06 GB/s.
At 110 ns the bench measures 50.14 GB/s over four channels (B01), the figure that the plan
expected to fall with 48 tags.

The top's own logic is 23,069 cells (7,103 flops, 36 inferred clock gates) against the plan's
20,000, and 15,882 um2 with the nine SRAMs.

The outlines follow from these areas.
The partition core is 134.6 x 111.8 um (15,048 um2 at 58%, against the plan's 118 x 98 um) and the
top die is 586.9 x 257.6 um (2.28:1, against 520 x 226 um).
