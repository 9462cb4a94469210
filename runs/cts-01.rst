Clock tree 01: root gates, region buffers and the SRAM clock lead
=================================================================

The clock tree stage (``make cts``) was run on placement 04 with
placement-estimated parasitics. Nothing after it (routing, extraction,
sign-off) has been run.

The ten always-on root gates are placed in the channel under the ``clk``
pin and the five region gates inside the fence at its west edge. The 13 SRAM
clock pins are taken off the net before the tree is built and hung back on
it, each through its own buffer, so that each macro is clocked ahead of the
registers that launch into it. Leads above 75 ps at the fast corner are
trimmed with small delay buffers, and the stage fails if one ends under
45 ps. The tree uses LVT buffers on M5 wire parasitics with a 30 ps skew
bound, and is frozen during the setup and hold repair that follows, because
setup repair had resized tree buffers and pulled one lead down to 40.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS
     - +15.9 ps (-135.9 ps before repair), TNS 0
   * - hold WNS, func, FF
     - +6.2 ps, TNS 0
   * - register insertion delay, SS / FF
     - 396 to 441 ps / 225 to 259 ps
   * - register skew, SS / FF
     - 45.2 ps / 33.9 ps
   * - SRAM clock lead, FF
     - 52.4 to 77.3 ps (at least 45 ps required)
   * - SRAM clock lead, SS
     - 98.6 to 149.8 ps (plan: about 85 ps)
   * - SLVT
     - 0 of 56,298 cells
   * - stage time
     - 89 s

Three results need work before routing. Hold repair added about 4,430
buffers at the port inputs: input hold counts from the mean clock arrival
with a minimum delay of 0, and the intake registers are clocked up to about
40 ps after that mean. The gates of the two bank pairs were balanced so late
that their banks led by only about 32 ps, so their clock pins are taken four
tree levels up and their own registers are brought back within 6 ps by
delay buffers after the gates. The slow-corner leads are higher than the
plan's estimate because the tree buffers slow down about twice as much as
the trim buffers at SS, and setup still passes with them.
