Output queue depth
==================

``QUEUE_DEPTH`` sets the depth of each port's output queue and its credits.
The full design was synthesized at each depth with the mission clock, and
placed at depths 2 and 3 with the same flow (commit 942b9bc, the depth
changed in a copy of the tree for depth 3). Cells after placement exclude
the 8,384 tap cells and the 13 macros.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Flops
     - Placed cells
     - Placed worst slack
     - SLVT
     - Overflow
     - Words per 1,000 cycles
   * - 1
     - 40,678
     - 8,007
     - not placed
     - not placed
     - not placed
     - not placed
     - at most 4 x 1/4 per group, below the goal
   * - 2
     - 43,311
     - 9,637
     - 50,229
     - +29.9 ps
     - 0%
     - 177 tracks
     - 985 (workload run)
   * - 3
     - 46,966
     - 11,229
     - 54,265
     - +26.4 ps
     - 4.6%
     - 545 tracks
     - not run

The depth 1 count comes from an earlier synthesis of the core RTL, before
the clamp and command-ready changes, and is about 100 cells off the current
RTL.

Depth 1 can't reach the throughput goal, because four ports with one
credit each, held for four cycles, ask for exactly the bank pair's one word
per cycle and leave nothing for late writes. Depth 2 meets the goal with 985
words per 1,000 cycles. Of the two that meet it, depth 2 is nearer the
planned 48,000 instances in the layout (50,229 against 54,265 placed cells)
and depth 3 is nearer in the synthesized netlist (46,966 against 43,311).
The block's instance count is taken from the layout, which is what the
floorplan and the power grid are sized for, so depth 2 is kept. It also
places with no SLVT cells and a third of the overflow of depth 3. The
design is about 4% above 48,000 placed cells, mainly from the 9,637 flops of
the output queues, port registers and bank pipelines that the function
needs, and from the buffers of the placement repair.
