Lane trial synthesis
====================

The first synthesis of ``ntd_lane`` at ``COLUMNS`` = 32, with the flow's own script (``-noabc``, no adder map, clock gates on ``ICGx1``, LVT and RVT), gave 57,150 cells and 7,020 um2, with 5,223 flip-flops and 123 clock gates. The plan had estimated 27,000.

.. list-table:: Cells by unit at synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_array`` (32 columns and their control)
     - 34,476
     - 17,500
   * - ``u_threshold``
     - 11,806
     - 3,500 with the sequencer and queue
   * - ``u_interp``
     - 5,180
     - 2,500
   * - ``u_fetch``
     - 3,839
     - 3,500
   * - ``u_features``, ``u_results``, ``u_sequencer`` and the lane's own registers
     - 1,822
     - 
   * - total
     - 57,150
     - 27,000

A column costs about 1,000 mapped cells (an 8 x 8 signed multiplier, its product register and a 32-bit accumulator with its adder), against the plan's 550. The threshold unit was already cut from 16 to 8 shift and clamp lanes, which saved about 5,000 cells at no cost in latency.

Decision on ``COLUMNS``
-----------------------

``COLUMNS`` stays at 32. The rule of the plan would move it towards 24, the width nearest 27,000 cells, but at 24 the lane would still hold about 48,000 cells (three quarters of the array and all the rest), far from the estimate. It would also need densely packed weights, a realignment register and a new 39-cycle schedule (review R4), and the throughput target would fall to 9.3 cycles a texel. The sizes of the requirements are estimates, and 57,150 cells lie within 1.5 times the lane's planned size in the sign-off limits (81,000). The consequences are carried instead by the floorplan: the lane is sized for 54% final utilization at 141.48 um a side, and the die grows with it. Two reductions were found and not taken, because each changes what the specification states: one accumulator for each pair of groups (about 8,000 cells) and 21-bit sums, which the range of the products would allow (about 3,000 cells).
