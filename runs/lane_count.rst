Lane count from the first synthesis
===================================

The plan sets the lane count L to the value that brings a partition nearest
16,000 cells. We synthesized the partition at every L from 6 to 10 on commit
c858d82 with the project's synthesis script and the slow-corner library, and
counted the mapped cells.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Kernel period T (cycles)
     - Frames/s of 128 x 128
   * - 6
     - 16,669
     - 88
     - 83
   * - 7
     - 17,954
     - 80
     - 92
   * - 8
     - 18,816
     - 64
     - 114
   * - 9
     - 20,608
     - 64
     - 114
   * - 10
     - 21,940
     - 56
     - 131

A lane came to 1,222 cells against the plan's estimate of 1,000. L = 6 is
nearest 16,000 and was set in commit ea91618.

With six lanes the block finishes a kernel every 88 cycles. The locked goal
``bench_kernel_cycles`` states 64, the figure for the planned eight lanes, so
it stands in the pending list with the measured 88. The testbench's workload
run prints ``FIGURE kernel_cycles 88`` at six lanes, and ``make bench-lanes``
printed 64 at eight lanes and 56 at ten on the same RTL.

A sliding-window search energy, one squarer per window instead of one per
lane, would save about 2,000 cells a partition and might bring L = 8 within
reach of the cell target. It changes the lane structure that the plan fixes,
so it was not tried.
