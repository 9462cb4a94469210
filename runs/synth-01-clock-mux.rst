Synthesis 01: APB registers timed on both clocks
=================================================

The first synthesis of the whole RTL (41,084 cells, 9,619 flops) reported a
worst slack of -3,432 ps, and the placed run on that netlist the same. Every
failing path ran from an APB input port into ``u_apb_regs``:

.. code-block:: text

   Startpoint: apb_penable (input port clocked by pclk)
   Endpoint: u_apb_regs.prdata_q[23]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   4000.00 4002.12 v input external delay
                   909.00  909.00   max_delay
                            -3430.39   slack (VIOLATED)

The scan clock mux was written as an expression. Synthesis built it in a
glitch-free form in which ``clk`` also reached the output through a second
gate, which no case analysis cut, so the APB registers were clocked by both
``clk`` and ``pclk``. The 909 ps crossing bound then applied to the 4 ns APB
input budget, and synthesis relaxed the whole clock to meet the impossible
path.

The mux is now built from two kit cells (``INVx1`` and ``AO22x1``), and the
functional constraints disable its ``clk`` leg by name. The next synthesis
missed the clock by 118 ps on its layout estimate, with
``ctu_valid`` to ``u_ctu_ctrl.ready_q`` the worst path.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Worst slack (synthesis)
     - Layout estimate
   * - before
     - 41,084
     - -3,432 ps
     - not reported
   * - after
     - 43,345
     - -181 ps
     - 909 ps missed by 118 ps
