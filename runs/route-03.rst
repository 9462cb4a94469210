Route 03 and sign-off 03: the frozen outline, signed off in full
================================================================

Route 03 is the flow of commit d101123: the outline fixed at RTL freeze,
the scan shift hold repair, slew held 15% under the limit on the global
routes, and the routed timing repair stage (``make signoff``'s stages, 8
threads). The whole sign-off command was run once on it with ``--record``
(sign-off 03, 62 minutes), and the project's own checks on its final netlist
and layout. The sign-off verdict is SIGNOFF PASS::

    PASS  slack        54 of 54 items passed, 832 s
    PASS  electrical   19 of 19 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  lvs          7 of 7 items passed, 777 s
    PASS  ir           3 of 3 items passed, 1835 s
    PASS  clocks       21 of 21 items passed, 3708 s
    N/A   antenna      the kit has no antenna rules
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from the line store's read register to the
write data of group 0's first bank, through the stager's edge substitution,
and ends on the macro's typical-only setup, so its slack is an estimate::

    Startpoint: u_linestore.read_memory_q[0]$_DFFE_PP_
    Endpoint: u_group0.bank_port[0].u_bank.u_macro
      1.0035 ^ u_group0.bank_port[0].u_bank.u_macro/wd_in[21] (fakeram7_64x256)
      1.0280   data required time
      0.0246   slack (MET)

.. list-table:: Sign-off 03 figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func and func_swoff; shift)
     - +24.6 ps; +5,487 ps
   * - hold slack, FF (func and func_swoff; shift)
     - +6.9 ps; +2.1 ps
   * - clock latency at SS, skew, port register skew
     - 379 ps, 50.1 ps, 30.1 ps
   * - power at SS, workload run (standard cells; macros)
     - 87.7 mW (14.7 mW; 73.0 mW)
   * - static IR drop, worst net (VSS)
     - 1.95% (12.3 mV), limit 2.4%
   * - router and DRC violations
     - 0 and 0 (73,900 stock markers)
   * - placed cells, utilization
     - 58,183, 57.1%

Sign-off 02 (commit bd375d1) had passed every timing item, shift hold
included, and failed only slew at SS on three loads of one net::

    fail slew/func/SS: 3 pins over; worst rebuffer42420/A 0.3223 ns (at most 0.32)

A weak inverter (INVx1) drove five buffers over about 90 um of wire (17 fF,
3 kOhm in the sign-off extraction). The flow's timer read 281 ps at the
driver and no violation, while the sign-off timer read 322 ps at the far
load. The global route repair now holds slew 15% under the limit and load
10% under it, and the routed repair stage also repairs slew and load. The
run was stopped after its slew result, since the audits of the constraints
that were still running are repeated in sign-off 03.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 03
   * - setup WNS, func, SS, extracted by the flow
     - +14.3 ps, TNS 0
   * - hold WNS, func, FF, extracted by the flow
     - +7.9 ps
   * - hold cells: clock tree, global route, scan shift, routed repair
     - 3,084, 2,526, 22, none needed
   * - global route overflow
     - 261 tracks over the adjusted capacity before repair, 103 after the
       shift repair, all with free tracks
   * - detailed route
     - 0 markers, 845,330 um of wire, 667,496 vias
   * - standard cells (no taps or fillers)
     - 58,183, 0 SLVT
   * - utilization (cells, taps and macros over the core)
     - 57.1%, from 53.1% at the floorplan
   * - register insertion delay, SS / FF (clock tree stage)
     - 364 to 400 ps / 216 to 246 ps
   * - shortest SRAM clock lead, FF (clock tree stage)
     - 51.9 ps, limit 45 ps
   * - static IR drop at the workload's power (sign-off 03)
     - VDD 1.41%, VDD_SW 1.69%, VSS 1.95%, limit 2.4%

The project's own checks on the final netlist (taps and fillers left out)
and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - 16 of 16 chains shift, 565 to 620 flip-flops each
   * - ``xcheck``
     - 30 of 30 checks pass, no control output unknown after reset
   * - ``netlist-bench``
     - 12 of 12 runs pass, BIST on all 13 macros included
   * - ``region-x``
     - passes with the region's 10,109 nets forced unknown
   * - ``capture-x``
     - 9,637 scan flip-flops after each of 8 captures, no unknown; after
       the check was raised to 32 patterns in each pass (commit after
       d101123), after each of 64 captures, no unknown
   * - ``idle-power``
     - idle 1.868 mW against 14.626 mW at full load, 12.8%, limit 15%
   * - ``layout-figures``
     - 0.00% SLVT, utilization 57.1%
