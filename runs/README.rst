Runs
====

Each row is one run of the flow on the full design at 909 ps. Timing is for
mode ``func`` at the SS corner with 5% derates and 27 ps setup uncertainty.
Placed figures come from the placement stage's report (parasitics estimated
from placement); overflow is the global router's estimate at that stage.
Runs that decided something have a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-01
     - before 67c2de1
     - synthesis, placement
     - -3,432
     - not kept
     - not run
     - 148 tracks
     - not run
     - 41,084
     - synth-01-clock-mux.rst
   * - synth-02
     - 67c2de1
     - synthesis
     - -30 (estimate)
     - not kept
     - not run
     - not run
     - not run
     - 43,311
     - synth-02-clamp-enable.rst
   * - place-02
     - 67c2de1
     - detailed placement
     - -739
     - -1,209,331
     - not run
     - 319 tracks
     - not run
     - 51,695 with taps
     - place-02-no-repair.rst
   * - place-03
     - 942b9bc
     - detailed placement
     - +29.9
     - 0
     - not run
     - 177 tracks
     - not run
     - 50,229 placed
     - place-03-repair.rst
   * - depth-3
     - 942b9bc, depth 3
     - detailed placement
     - +26.4
     - not kept
     - not run
     - 545 tracks
     - not run
     - 54,265 placed
     - queue-depth.rst
   * - place-04
     - eb0283a
     - detailed placement
     - +27.4
     - 0
     - not run
     - 151 tracks
     - not run
     - 49,746 placed
     - place-04-scan-clock-gates.rst
   * - netlist checks
     - 1fd00bd
     - placed netlist simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 49,746 placed
     - netlist-checks.rst
   * - cts-01
     - bfc23ac
     - clock tree
     - +15.9
     - 0
     - +6.2 (FF)
     - not run
     - not run
     - 56,298 placed
     - cts-01.rst
   * - route-01
     - 172992c
     - detailed route
     - +26.8 (global routes)
     - 0
     - +5.6 (FF, global routes)
     - 181 tracks
     - 3 router markers
     - 57,848 placed
     - route-01.rst
   * - route-02, sign-off 01
     - 76a4722
     - whole sign-off run
     - +18.2 (extracted)
     - 0
     - +6.2 (FF, extracted)
     - 261 tracks
     - 0 router, 0 DRC
     - 58,143 placed
     - route-02.rst
   * - sign-off 02
     - bd375d1
     - whole sign-off run, stopped after its timing, power and IR checks
     - +14.5 (extracted)
     - 0
     - +7.8 (FF, extracted); shift hold met
     - not kept
     - 0 router
     - about 58,160 placed
     - route-02.rst
   * - route-03, sign-off 03
     - d101123
     - whole sign-off run, SIGNOFF PASS
     - +24.6 (sign-off)
     - 0
     - +6.9 (FF, func), +2.1 (FF, shift)
     - 103 tracks
     - 0 router, 0 DRC
     - 58,183 placed
     - route-03.rst
   * - make signoff
     - c023626, clean clone
     - every stage, the own checks and the whole sign-off run, SIGNOFF PASS
       with the recorded figures compared
     - +24.6 (sign-off)
     - 0
     - +6.9 (FF, func), +2.1 (FF, shift)
     - 103 tracks
     - 0 router, 0 DRC
     - 58,183 placed, same DEF and GDS as route-03
     - route-03.rst
   * - route-04
     - 2c81767
     - routed, sign-off slack and electrical only
     - +23.3 (sign-off)
     - 0
     - -0.2 (FF, func); slew 357 ps against 320 at SS
     - not kept
     - 0 router
     - 1,376 hold cells
     - route-10.rst
   * - route-08
     - before 1db6375
     - routed, sign-off slack and electrical only
     - +18.2 (sign-off)
     - 0
     - -1.2 (FF, shift)
     - not kept
     - 0 router
     - 54,230 placed, 1,103 hold cells
     - route-10.rst
   * - route-09
     - 1db6375; release run from 868dcd8
     - routed; whole release run stopped before its clocks check
     - +20.4 (sign-off)
     - 0
     - +2.9 (FF)
     - not kept
     - 0 router, 0 DRC; crossings failed
     - 54,355 placed, 1,228 hold cells
     - route-10.rst
   * - route-10
     - 74f2474
     - routed, sign-off slack, electrical and crossings
     - +6.5 (sign-off)
     - 0
     - +3.7 (FF, func), +3.1 (FF, shift)
     - not kept
     - 0 router
     - 53,868 placed, 1,304 hold cells
     - route-10.rst, hold-01.rst
   * - sign-off 04
     - 74f2474, clean clone
     - make signoff, then the whole sign-off run with --record, SIGNOFF PASS
     - +6.5 (sign-off)
     - 0
     - +3.7 (FF, func), +3.1 (FF, shift)
     - not kept
     - 0 router, 0 DRC
     - 53,868 placed, same DEF and GDS as route-10
     - route-10.rst
   * - route-11
     - 1001371
     - routed, sign-off slack, electrical and crossings
     - +21.8 (sign-off)
     - 0
     - +3.7 (FF)
     - not kept
     - 0 router
     - 1,219 hold cells; func not timed in the routed repair
     - route-11.rst
   * - route-12
     - 08bfc72
     - routed, sign-off slack and electrical; hand-off read-back failed
     - +21.8 (sign-off)
     - 0
     - +10.3 (FF)
     - not kept
     - 0 router
     - 1,440 hold cells
     - route-11.rst
   * - route-13, sign-off 05
     - 59d2c6b, working tree
     - make signoff with the whole sign-off run and --record, SIGNOFF PASS
     - +16.4 (sign-off)
     - 0
     - +9.4 (FF, func), +10.1 (FF, shift)
     - not kept
     - 0 router, 0 DRC
     - 54,304 placed, 1,362 hold cells
     - route-11.rst
   * - release 1.0
     - cfb33a7, clean clone
     - make signoff (SIGNOFF PASS, record compared), then the release run
       with --release: SIGNOFF PASS
     - +16.4 (sign-off)
     - 0
     - +9.4 (FF, func), +10.1 (FF, shift)
     - not kept
     - 0 router, 0 DRC
     - same DEF and GDS as route-13; 9 of 9 planted faults caught
     - route-11.rst
   * - eco-01, sign-off 06
     - ea26eae, clone of the commit
     - release 1.0 rebuilt and patched; make signoff with the whole
       sign-off run and --record: SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +10.3 (FF, func), +9.5 (FF, shift)
     - not kept
     - 0 router, 0 DRC
     - 54,306 placed, 18 cells added and 16 removed by the patch
     - eco-01.rst
   * - release 1.1
     - 907eedc, clean clone
     - make signoff (SIGNOFF PASS, record compared), then the release run with --release
       beside it (SIGNOFF FAIL on one fault entry's expected message)
     - +7.3 (sign-off)
     - 0
     - +10.3 (FF, func), +9.5 (FF, shift)
     - not kept
     - 0 router, 0 DRC
     - same DEF and GDS as sign-off 06; 10 of 11 planted faults caught as expected
     - eco-01.rst
   * - release 1.1, second release run
     - 4b7eea1, clean clone
     - make signoff (SIGNOFF PASS, record compared), then the release run with --release
       beside it: SIGNOFF PASS, 31 checks passed
     - +7.3 (sign-off)
     - 0
     - +9.5 (FF, worst of all modes, sign-off record)
     - not kept
     - 0 router, 0 DRC
     - same DEF and GDS as sign-off 06; 12 of 12 planted faults caught
     - eco-01.rst
   * - sign-off 07, ECO 1
     - a7e01b7, working tree
     - release 1.0 from the tree and release 1.1 as ECO 1, both from an empty
       build; the whole sign-off run on both configurations with --record:
       SIGNOFF PASS on both
     - +16.4 (1.0), +7.3 (1.1) (sign-off)
     - 0
     - +9.4 (1.0), +9.5 (1.1) (FF, worst of all modes)
     - not kept
     - 0 router, 0 DRC
     - the released DEF of 1.0; the DEF and GDS of 1.1 as at 4b7eea1
     - eco-01.rst
   * - release 1.0 and 1.1, ECO 1
     - 913ddef, clean clone
     - make signoff SIGNOFF_JOBS=2: both layouts and all own checks, nbu
       SIGNOFF PASS (record compared), the nbu_eco1 run killed for want of
       memory; then both release runs: SIGNOFF PASS, 30 and 31 checks
       passed
     - +16.4 (1.0), +7.3 (1.1) (sign-off)
     - 0
     - +9.4 (1.0), +9.5 (1.1) (FF, worst of all modes)
     - not kept
     - 0 router, 0 DRC
     - released DEF and GDS of both; 9 of 9 and 12 of 12 planted faults caught
     - eco-01.rst
   * - 1.1 layout 02, ECO 2
     - cf4e3c1
     - GDS, hand-off, own checks; sign-off 09 with --record: SIGNOFF PASS,
       29 passed
     - +21.4 (flow), +13.6 (sign-off)
     - 0
     - +12.0 (flow), +8.9 (sign-off, FF)
     - not kept
     - 0 router
     - 53,900 standard cells, no SLVT; DEF d382ec6c, GDS 0e238274
     - eco-02.rst
   * - 1.1 layout 05, ECO 3
     - 191bafc
     - GDS, hand-off, own checks; sign-off 11 with --record: SIGNOFF PASS,
       29 passed
     - +24.3 (flow), +28.9 (sign-off)
     - 0
     - +12.0 (flow), +6.5 (sign-off, FF, shift)
     - 232 tracks
     - 0 router, 0 DRC
     - 53,496 standard cells, 1,488 SLVT; DEF 85e235bd, GDS 389cb6be
     - eco-03.rst

Release 2.0, the 1.2 GHz grade
------------------------------

Each row is one ``make g1200`` of the grade's copy of the tree at 833 ps on
8 threads, from the same synthesized netlist. Timing is the flow's own for
``func`` at SS (placement with ideal clocks, the others with the built
tree); the worst hold is at FF over every mode. Overflow is the global
router's, over the adjusted capacity, at the global-route stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, SLVT
     - Record
   * - grade 01
     - synthesis to 833 ps; release 1.1's lead settings
     - clock tree, stopped at a 42.3 ps lead
     - +7.1 placed
     - not run
     - 333 tracks at placement
     - not run
     - 51,201 placed
     - g1200-place-01.rst
   * - grade 02
     - a short lead raised again, 8 ps trims; spare gates
     - routed, final; sign-off stopped after frozen failed on the pins
     - +3.0
     - +12.0
     - 383 tracks
     - 0 router
     - 6,529 SLVT, 0.598 mW added leakage; netlist-bench failed on the spare
       tie nets' names
     - g1200-place-01.rst
   * - grades 03 to 05
     - leakage recovery at global route, then in the routed repair at 3 ps
     - routed, final
     - +3.0
     - +12.0
     - 383 tracks
     - 0 router
     - 6,529 SLVT: the recovery refused or took its pass back
     - g1200-place-01.rst
   * - grade 06
     - recovery at 6 ps
     - routed, final, hand-off
     - +2.8
     - +11.9
     - 383 tracks
     - 0 router
     - 2,722 SLVT; the read-back failed on two scan-output arcs
     - g1200-place-01.rst
   * - grade 07
     - pins copied from release 1.0
     - clock tree, stopped: a root gate reached the clock root short of the
       50 ps lead
     - +5.4 placed
     - not run
     - not run
     - not run
     - 51,318 placed
     - g1200-place-01.rst
   * - grade 08
     - lead target 20 ps
     - clock tree, stopped at a 9.7 ps lead against the 15 ps limit
     - +13.6 after the tree
     - +5.0
     - not run
     - not run
     - 4,478 SLVT after the tree
     - g1200-place-01.rst
   * - grade 09
     - lead limit 5 ps
     - GDS, hand-off, own checks through region-scan; sign-off stopped after slack failed
       (-2.3 ps, one endpoint)
     - +0.8
     - +12.0
     - 221 tracks
     - 0 router
     - 1,429 SLVT
     - g1200-place-01.rst
   * - grade 10
     - delay cells on the last near misses swapped in the routed repair
     - GDS, hand-off, own checks, sign-off with --record
     - +2.6
     - +12.0
     - 221 tracks
     - 0 router
     - 54,794 standard cells, 1,429 SLVT, 903 spares
     - g1200-place-01.rst
   * - sign-off 08
     - f155198, working tree, grade 10
     - the whole sign-off run with --record: SIGNOFF PASS, 29 passed
     - +3.2 (sign-off)
     - +9.7 (FF, shift)
     - 221 tracks
     - 0 router, 0 DRC, LVS clean
     - 43,288 synthesized
     - g1200-place-01.rst
   * - release 2.0
     - clean clone of 326de1d, then a6d354b
     - the grade and release 1.0 rebuilt with the same sums, own checks;
       --release: FAIL on 10 of 12 faults at 326de1d, SIGNOFF PASS, 31
       passed, 12 of 12 faults and record 23 of 23 at a6d354b
     - +3.2 (sign-off)
     - +9.7 (FF, shift)
     - 221 tracks
     - 0 router, 0 DRC, LVS clean
     - DEF 35c84505, GDS 7477d0f7
     - g1200-place-01.rst
   * - grade 16, ECO 2
     - root gates to their fastest flavour, recovery retries, the
       scan-enable tree held out (grades 11 to 16)
     - GDS, hand-off, own checks; sign-off 10 with --record: SIGNOFF PASS,
       29 passed
     - +5.1
     - +11.5 (flow), +7.8 (sign-off, FF, shift)
     - not kept
     - 0 router
     - 54,850 placed, 1,630 SLVT; DEF 201cd5c5, GDS 67bf7f4b
     - eco-02.rst
   * - grade 20, ECO 3
     - ECO 3's RTL, routed trim balance, routed setup margin 6 ps
       (grades 17 to 20)
     - GDS, hand-off, own checks; sign-off 12 with --record: SIGNOFF FAIL,
       port register skew 52.7 ps
     - +6.1 (flow), +8.1 (sign-off)
     - +12.0 (flow), +9.8 (sign-off, FF)
     - 217 tracks
     - 0 router
     - 54,527 standard cells, 3,692 SLVT; DEF 1501e494, GDS 38c0d6e5
     - eco-03.rst
   * - grade 21, ECO 3
     - late port registers moved to the region group's trunk net
     - GDS, hand-off, own checks; sign-off 13 with --record: SIGNOFF FAIL,
       clock slew 72.1 ps at TT on 3 pins
     - +6.1 (flow), +8.1 (sign-off)
     - +12.0 (flow), +9.8 (sign-off, FF)
     - 217 tracks
     - 0 router, 0 DRC
     - 54,528 placed; DEF 22e5e031, GDS 29cb2a93
     - eco-03.rst
   * - grade 22, ECO 3
     - a delay buffer taken off the region group's gate instead
     - GDS, hand-off, own checks; sign-off 14 with --record: SIGNOFF PASS,
       29 passed
     - +6.1 (flow), +8.1 (sign-off)
     - +12.0 (flow), +9.4 (sign-off, FF)
     - 217 tracks
     - 0 router, 0 DRC
     - 54,527 placed, 3,692 SLVT; DEF 449970b2, GDS 65950543
     - eco-03.rst
