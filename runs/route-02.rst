Route 02 and sign-off 01: the first whole sign-off run
======================================================

Route 02 is route 01 with the stacked macros 0.192 um apart (commit
8c00380). Detailed routing ended with no marker, in 17 s on 8 threads, and
the final stage read setup +18.2 ps at SS and hold +6.2 ps at FF on the
extracted wires. The whole sign-off command was run once on it
(``signoff run signoff/nbu.toml``, 22 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, gatesim, rtl, equiv
     - passed (gatesim: 24 of 24 runs on the synthesized and final netlists)
   * - crossings, placement, macros, grid, routing
     - passed, no router marker, 840,096 um of signal wire
   * - drc, lvs
     - passed, 0 violations beyond the stock markers
   * - structure
     - failed: 97 unread inputs not listed
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       corners, power, ir
     - could not run: ``STA-1670``, a syntax error in sign-off's own SPEF
   * - record
     - could not run: no row in ``runs/signoff.csv`` yet

The SPEF error was at a net that the clock tree stage had named after a
bank, brackets included::

    *36161 u_group0\.bank_port\_0\_\.u_bank\.u_macro_clock41572

The DEF carried it as ``bank_port\_0\_``, which the timer's SPEF reader
refused. The tree's added cells and nets now get plain names. The unread
inputs are the address bits 1:0, write data above ``CTRL``'s two bits, the
command's ``edge_right`` and reserved bits, ``wb_index`` bits 7:4 and
``wb_data`` bits 255:198, each of which the interface specification leaves
unread. They are listed with their reasons under ``[[allow]]``, and the
interface now says that a beat's CTU y is not read.

With both fixed, the timing, power and IR checks ran (``--only`` run
timing-02). All passed but one:

.. code-block:: text

    FAIL  slack  51 of 54 items passed
      fail hold/shift/SS: -0.044792 ns (at least 0), presetn to u_sync_preset.stage1_q$_DFF_P_/D; 8 of 21752 endpoints miss
      fail hold/shift/FF: -0.033344 ns (at least 0), presetn to u_sync_preset.stage1_q$_DFF_P_/D; 12 of 21752 endpoints miss
    PASS  ir     3 of 3 items passed

In scan shift the clock mux gives the APB registers ``clk``, and every input
counts from the mean clock arrival with no minimum delay outside. The reset
synchronizers and the APB registers sit late on the tree behind the mux, so
``presetn``, ``rst_n`` and a few APB inputs missed hold, and only in shift,
which no stage had repaired. A second session after the functional repair on
the global routes now reads the shift constraints and pads the missed ends.
The router's hold repair also keeps slack in hand at ends that meet the
margin, which padded 2,435 cells for 15 failing ends, so it is given its
option to pad only missed ends: 16 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 02
     - After the shift repair
   * - shift hold at SS, global routes
     - -44.4 ps
     - +1.7 ps
   * - func setup at SS, extracted
     - +18.2 ps
     - +14.5 ps
   * - func hold at FF, extracted
     - +6.2 ps
     - +7.8 ps
