Routes 04 to 10: hold at its causes, and the release layout
===========================================================

These runs carry the hold work of ``runs/hold-01.rst`` through routing and
the sign-off command's timing. Each is ``make gds`` of the committed flow
(or of the working tree one commit later, as the table says) on 8 threads,
from the same synthesized netlist. Between layouts the sign-off command was
run with ``--only slack,electrical`` (13 to 14 minutes), and the whole
command ran only on route 10, in the release run.

Route 04 was the first with the chains stitched again after the tree and
delay cells as port buffers (1,376 hold cells against 5,767). Sign-off failed
it twice::

    fail slew/func/SS: 10 pins over; worst u_group0.bank_port[0].u_bank._1067_/D 0.3569 ns (at most 0.32)
    fail hold/func/FF: -0.000242 ns (at least 0), u_linestore.saved_word_q[111]$_DFFE_PP_/QN to u_group0.pending0_q[2]$_SDFF_PP0_/SI

The slew misses were on a net that ``scan_mode`` holds at 1 in every mode.
The flow's timer gives such a net no transition, so neither its repair nor
its report saw it: with the case lifted the flow reads 370.7 ps there, 3.9%
above sign-off. The global route and routed repair stages now repair and
count slew and load with ``scan_en`` and ``scan_mode`` free. The hold miss
was 0.8 ps under the flow's own +0.6 ps, and the routed repair now repairs
below a margin (2 ps) instead of below zero.

Route 06 and route 07 lifted the cases at placement and after the tree as
well. That changed the placement, and one port buffer became a delay cell on
``wb_valid``, which feeds a root clock gate (-19.5 ps at the global routes).
Both were dropped: the cases are lifted only on the global routes and the
routed design, and a port buffer becomes a delay cell only where the input
has 150 ps of setup to spare.

Route 08 passed electrical and failed hold in shift by 1.2 ps at
``apb_paddr[3]``, where the global routes had read +1.6 ps. The routed repair
times func only, so the shift repair on the global routes now works to 4 ps.
Route 09 passed slack and electrical. A whole release run on it, from a clean
clone of commit 868dcd8, passed every check that it reached (drc, ir, lvs,
routing, power, gatesim and the rest) but crossings::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.prdata_q[30] (pclk) to scan_out[9] (clk).

Stitched by clock arrival, two chains ended on APB registers, which run on
``pclk`` in func and arrive earliest. The run was stopped before its clocks
check. Every chain now ends on a ``clk`` register (route 10).

.. list-table::
   :header-rows: 1

   * - Route
     - Commit
     - Hold cells
     - Flow, final setup / hold (ps)
     - Sign-off setup SS / hold FF (ps)
     - Outcome
   * - 03
     - d101123
     - 5,767
     - +14.3 / +7.9
     - +24.6 / +2.1 (shift)
     - signed off before
   * - 04
     - 2c81767
     - 1,376
     - +17.4 / +0.6
     - +23.3 / -0.2, slew 357 against 320
     - failed
   * - 05
     - working tree after 2c81767, HB2 on inputs with 8 loads
     - 969 by the stages' reports
     - +2.2 / +2.7 after the routed repair (-4.5 before)
     - not run
     - superseded
   * - 06, 07
     - working tree after 2c81767
     - not counted
     - -19.5 setup at the global routes; 4,133 SLVT
     - not run
     - dropped
   * - 08
     - working tree before 1db6375
     - 1,103
     - +11.8 / +2.8
     - +18.2 / -1.2 (shift)
     - failed
   * - 09
     - 1db6375
     - 1,228
     - +13.7 / +3.3
     - +20.4 / +2.9; crossings failed in the release run
     - failed
   * - 10
     - 74f2474
     - 1,304
     - +3.9 / +3.7 after the routed repair (-1.3 before)
     - +6.5 / +3.1
     - release layout

Route 10's setup at SS is the thinnest of these, +6.5 ps at the sign-off
command on an SRAM write-data path. Its routed repair closed -1.3 ps with no
new hold cell and no router marker. Setup at SS moved by 10 to 20 ps between
routes that differed only in a chain's last flop, which is the spread of the
repair's result from one placement to the next, not a trend.

Sign-off 04
-----------

From a clean clone of commit 74f2474, ``make signoff`` rebuilt route 10 with
the same DEF and GDS as the working build (same checksums), read the hand-off
views back, and passed every own check (scan shift 16 of 16, reset X check 30
of 30, netlist bench 12 of 12 with BIST on all 13 macros, region forced
unknown, capture check and capture proof, idle power 12.7%, SLVT 0% and
utilization 56.4%). Its sign-off step had been given ``--release --record``,
which the command refuses ("CI and releases compare figures with the
record"), so the sign-off command was run in the same clone with
``--record`` (62 minutes), then ``make handoff-reports``::

    PASS  slack        54 of 54 items passed, 781 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  ir           3 of 3 items passed, 1552 s
    PASS  clocks       21 of 21 items passed, 3477 s
    N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 03 (route 03)
     - Sign-off 04 (route 10)
   * - setup, SS, func / shift
     - +24.6 ps / +5,487 ps
     - +6.5 ps / +5,476 ps
   * - hold, FF, func / shift
     - +6.9 ps / +2.1 ps
     - +3.7 ps / +3.1 ps
   * - clock latency at SS, skew, port register skew
     - 379 ps, 50.1 ps, 30.1 ps
     - 378 ps, 50.1 ps, 29.1 ps
   * - power at SS, workload run (macros)
     - 87.7 mW (73.0 mW)
     - 87.7 mW (73.0 mW)
   * - static IR drop, VDD / VDD_SW / VSS
     - 1.41% / 1.69% / 1.95%
     - 1.38% / 1.69% / 1.95%
   * - placed cells, hold cells, SLVT
     - 58,183, 5,767, 0
     - 53,868, 1,304, 0
   * - wire length
     - 845,330 um
     - 847,917 um

The release run with ``--release``, which plants the nine faults of the
project's own checks, was not run for lack of time.
