Trial synthesis and the miss-queue depth
========================================

Both revisions of every level were synthesized at the slow corner with scan-capable
flip-flops, the three threshold flavours and the macros' views, and the bank was synthesized
again at three miss-queue depths with a scratch copy of the package. The counts are standard
cells of the synthesized netlist, macros excluded.

.. list-table:: Bank cells by miss-queue depth
   :header-rows: 1

   * - ``MISS_QUEUE_DEPTH``
     - Base
     - Final
   * - 8
     - 13,673
     - 14,875
   * - 16
     - 14,137
     - 15,381
   * - 32
     - 15,338
     - 16,599

The estimate for the final bank is 21,000 cells, and no accepted depth reaches it, so the
depth was set to 32, the nearest. The shortfall is in the estimate, not the function: every
unit of the plan is present at full size, and nothing was added to make up the count.

.. list-table:: Cells at depth 32 against the estimates
   :header-rows: 1

   * - Level
     - Base
     - Final
     - Estimate
     - SLVT share
   * - ``tl1_bank``
     - 15,338
     - 16,599
     - 21,000
     - 1.0% and 2.8%
   * - ``tl1_hub``
     - 15,172
     - 15,172
     - 20,000
     - 9.3%
   * - ``naartjie_tl1`` (own cells)
     - 4,171
     - 4,195
     - 10,000
     - 3 to 4%

The final revision comes to about 86,000 synthesized cells against the estimate of
114,000. The project's cell-count check fails on every level for that reason, and the miss
is listed in the pending file. After scan insertion the final bank's standard-cell area is
5.4% above the base's (3,143.5 against 2,982.8 µm²), within the 7.7% that the outlines allow.
The hub is the same in both revisions (3,270.1 µm²).

Synthesis spends spare time on area, so its slack figures (bank +1 to +2 ps, hub +5 ps, top
+4 to +7 ps at 1,176 ps) show only that each level meets the clock in its own estimate.
Every netlist was proved equal to its RTL by the equivalence checker.
