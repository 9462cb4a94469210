Placement 04: clock gates closed in scan shift
==============================================

The first scan shift simulation of the placed netlist (placement 03) failed
on all 16 chains, with every checked bit unknown at every scan output. The
chains were wired correctly: the trace found all 9,637 scan flops on the 16
chains, with one inversion per flop. But 495 of the 510 clock gates had their
test enable on a tie-low cell.

.. code-block:: text

   scan-shift: 495 of 510 clock gates have a tied or open test enable
   0 passed, 16 failed

Synthesis infers those gates with the test enable tied low, and the scan
swap connected SE only on the flops. The registers behind such a gate were
clocked in shift only while their functional enable happened to be 1. The
equivalence check could not show this, since it holds ``scan_en`` low.

The scan swap now puts the SE pin of every clock gate on ``scan_en``, before
the scan-enable tree is built. The first run after the fix still showed
chain 12 open, because the timing repair had put four inverters, one of them
a clock inverter, on the path from ``scan_in[12]``, and the trace followed
only plain inverters. The trace now follows clock buffers and inverters too.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan shift
     - Reset X check
     - Worst slack
     - Placed cells
   * - place-03
     - 0 of 16 chains
     - 29 of 29 outputs
     - +29.9 ps
     - 50,229
   * - place-04
     - 16 of 16 chains
     - 29 of 29 outputs
     - +27.4 ps
     - 49,746

The shift simulation has no cell delays and no clock tree, so shift timing
and hold are not checked by it, and scan capture is not simulated.
