Netlist checks on placement 04
==============================

The placed netlist of placement 04 (commit eb0283a) was simulated with the
kit's cell models and the project's SRAM models, four-state and without cell
delays.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Seen to fail on
   * - ``make scan-shift``
     - 16 of 16 chains shift 684 bits (565 to 620 flops each)
     - 6 s
     - a netlist copy with one chain cut
   * - ``make xcheck``
     - 29 of 29 control outputs known after both resets, and the outputs of
       engines 4 to 7 at 0 while ``clk`` is still stopped
     - 2 s
     - a netlist copy with one reset connection cut
   * - ``make netlist-bench``
     - 12 of 12 testbench runs pass, BIST on all 13 macros included
     - 30 s
     - a netlist copy with ``wb_ready`` cut
   * - ``make region-x``
     - the region run passes with the region's 10,170 nets forced unknown
       while isolated; group 0 at 984 words per 1,000 cycles
     - 55 s
     - a netlist copy with the clamp of ``eng5_req_ready`` bypassed

.. code-block:: text

   region-x: region forced unknown at 1775000
   FIGURE swoff_words_per_kcycle 984
   region-x: region released at 12118000
   BENCH PASS

Not covered: cell delays and shift timing, scan capture and the routed
netlist.
