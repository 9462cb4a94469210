ECO 02: the BIST start, the readies and the region's response count
====================================================================

Three faults of releases 1.1 and 2.0 were seen in simulation at the ports
of ``nbu_top``: a BIST start taken while a CTU command or an engine request
was accepted at the edge at which the core took it, after which the build
ran beside the march; a start or ``STATUS`` read in flight across ``rst_n``
that saw the block busy; and a response of ports 4 to 7 taken at the edge
at which the clamps close that was not counted. ECO 2 mends all three in the
RTL (``eco/eco2/rtl.patch``, after ECO 1's patches), and releases 1.1 and
2.0 were laid out again and signed off with the same limits. Release 1.0
keeps the three faults. Unless a run is named, every figure below comes from
``make eco1`` or ``make g1200`` on 8 threads.

The mend
--------

- The refusal and ``STATUS`` bit 0 read ``block_idle`` of the cycle in which
  the core handles the access. ``idle_q``, registered one cycle earlier and
  reset to 0, is gone.
- A start is also refused when a port takes a transfer at the edge that ends
  that cycle (``transfer_now``: ``ctu``, ``wb`` and the eight engine
  requests, from the pins).
- Every ready is held low from that edge (``bist_request``), then by
  ``bist_start`` and ``bist_running``. A taken start finds no command held,
  so the build start keeps ``bist_running`` alone; an assertion checks that
  the block is idle at the edge after the commit.
- A clear written with the start acts one edge later (``clear_start_q``).
  The first synthesis let the refusal clear the counters at once, and the
  grade's global route read ``ctu_valid`` to 160 counter registers at
  -177.2 ps (grade 11 below).
- The responses of ports 4 to 7 are counted in always-on registers from the
  clamped ``rsp_valid`` and ``rsp_kind`` and from ``rsp_ready``.

The bench
---------

``tests/cases/start_count_tb.sv`` was written from the interface
specification and the fault report, at the ports only, by an author who did
not write the mend. ``make eco1-mend-bench`` builds it through the tree's
sim rules on release 1.1's RTL and on the RTL before the mend (ECO 2's RTL
patch taken back):

.. code-block:: text

   mend-bench: start_command fails before the mend: BENCH FAIL: start_collision: CTU command offered 6 cycles after the CTRL setup phase: start taken without apb_pslverr, and ctu taken at cycle 1352 (se
   mend-bench: start_port fails before the mend: BENCH FAIL: start_collision: port 1 fetch offered 6 cycles after the CTRL setup phase: start taken without apb_pslverr, and eng1_req taken at cycle 16
   mend-bench: reset fails before the mend: BENCH FAIL: reset_start: STATUS read with rst_n low from clk negedge 1 after the setup phase, for 8 cycles: STATUS 0x00000002, error 0, expected the i
   mend-bench: count fails before the mend: BENCH FAIL: response_count: port 4 kind 0 response with rsp_ready for the edge 3 after pwr_sw_iso: taken 1, WORD_COUNT 0 to 0, ERROR_COUNT 0 to 0
   mend-bench: PASS

Every run passes on the mended RTL at 909 and 833 ps. The ``clear`` run
passes before the mend too: the RTL already kept a refused 0x3 from clearing.
On three copies of the old RTL, each with one fault, only the matching run
failed. A copy of the mended RTL whose assertion was made false stopped every
run that starts a BIST with the simulator's assertion error.

The grade's function check before the ``clear`` run's last trial
(``signoff run signoff/nbu_g1200.toml --only lock,design,bench,coverage,mutants``)
passed with coverage 99.0% and 99.0% by the locked testbench alone and drew
two survivors: ``~writeback_busy`` stuck at 1 (listed since release 1.0) and
``u_apb_regs.ctrl_write`` stuck at 1 in ``bist_write``, which drops every
ready for one cycle on any access that carries bit 1 in ``apb_pwdata``. The
``clear`` run now makes four such accesses on an idle block and requires
every ready to stay high; on a copy with that mutant it fails with
``access_ready: eng0_req_ready low for 1 cycles in register accesses that
start no BIST``.

Release 1.1's layout
--------------------

ECO 2 adds registers and moves logic across the block, so release 1.1 gets a
layout of its own in the slot of release 1.0, as the grade does: pins copied
from release 1.0's floorplan (``flow/pin_copy.tcl``), the tree's flow and
settings. ECO 1's patch stage (``eco/eco1/patch.tcl``, ``clamp_patch.py``)
stays in the tree outside the build and CI; it runs at commit c6d1c0a.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1.1 layout 01
     - the tree's settings, SRAM clock lead 50 ps
     - stopped in the clock stage: group 0's root gate reached the clock root
       for bank 0 (lead 56.3 ps) and could not be raised for bank 1
   * - 1.1 layout 02
     - lead 20/8/5 ps, as the grade's (``eco/eco2/settings.patch``)
     - final setup +21.4 ps at SS, hold +12.0 ps at FF; 53,900 standard cells,
       no SLVT; DEF d382ec6c, GDS 0e238274

Own checks on layout 02 (``make eco1-signoff-build`` and
``make eco1-mend-bench``): check-floorplan (53.71%), bumps, scan-isolation,
scan-shift 16 of 16, xcheck, netlist-bench, region-x, region-scan,
capture-x, capture-proof at 0 and 1, clamp-hazard, idle power 13.1% (1.890
against 14.393 mW), layout-figures (56.5%), mend-bench: all pass.

The hand-off read-back first failed on three clock-to-output arcs of the SS
model (``scan_out[0]`` 7.9 ps late and 8.5 ps early under the block,
``eng4_req_ready`` 6.2 ps early under). A probe of the block at nine loads
from 0.5 to 80 fF put the block about 3 ps per fF over the model's point at
every load, and ``report_net`` gave ``scan_out[0]``'s net 2.7357 fF of wire,
the model's first load index. The model's load axis is the net's total
capacitance, while the read-back had put each index on the port on top of
the wire. With the wire taken off each point the arcs agree within 0.66 ps
late and 0.17 ps early at SS and 0.39 ps at FF; the tolerance went from 6 to
1 ps. The check fails on a slow Liberty copy with the early clock-to-output
table of ``eng0_req_ready`` raised by 2 ps (1.87 ps over the block).
Release 1.0's read-back with the mended check: 52 passed, its 2 listed
misses (``rst_n`` setup), clock-to-output within 0.69 ps. Release 1.1's: 53
passed, no listed miss.

Sign-off 09, release 1.1: ``signoff run signoff/nbu_eco1.toml --record``
(``make signoff-run-nbu_eco1``) in the working tree of dc061e5 on layout 02:
SIGNOFF PASS, 29 passed. Setup +13.6 ps func and func_swoff (``wb_data[101]``
to ``u_writeback.main_data_q[101]``), +5.47 ns shift; hold +8.9 ps at FF on a
scan hop of the region; IR VDD 1.80%, VDD_SW 1.58%, VSS 1.95%; power 87.5 mW;
synth_cells 43,280; frozen pins, pin order and outline 0 changes; mutants 29
of 30 and 20 of 20 with the extra benches (27 of 30 and 19 of 20 by the
locked testbench alone, survivor ``~writeback_busy``); coverage 100% and
100%. Figures in ``runs/signoff.csv``.

The grade's layout
------------------

Each row is one ``make g1200`` from the grade's synthesis of ECO 2's RTL.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - grade 11
     - ECO 2's first RTL, whose refusal cleared the counters at once
     - routed repair stopped: ``ctu_valid`` to ``u_apb_regs.word_count_q`` at
       -177.2 ps on the global routes, -171.0 ps after the setup repair
   * - grade 12
     - the clear written with a start one edge later
     - routed repair stopped at -15.0 ps: ``wb_valid`` into the enable of the
       writeback's root gate, clocked at 168 ps against the 402 ps of the
       port budgets' reference register, with an RVT setup of 116 ps
   * - grade 13
     - a failing root gate steps to a faster flavour (LVT, +13.0 ps); the
       leakage recovery retries 3 ps further each time it takes its pass back
     - the recovery kept its pass only at 15 ps (5,956 to 2,139 SLVT); final
       +13.7 ps, hold +11.5 ps; DEF 0b26fd07. Its sign-off run (--record) was
       stopped after ``electrical`` failed: 125 SE pins at 0.42 ns against
       0.32 ns. The recovery had sized the scan-enable tree down, which it
       sees untimed with ``scan_en`` held at 0
   * - grade 14
     - the routed slew repair run again after the recovery
     - the repair found no net to mend, while the count with the scan
       controls free found 133 violations
   * - grade 15
     - the scan-enable tree held out of the recovery, and the stage stops on
       any slew or load violation after it
     - the recovery took its pass back at every margin from 6 to 15 ps: the
       LVT root gate's enable stayed the worst path at +13.0 ps
   * - grade 16
     - a failing root gate ends on its fastest flavour that gains (SLVT,
       +23.4 ps)
     - the recovery kept its pass at 9 ps (5,957 to 1,630 SLVT, worst setup
       +4.9 ps); final +5.1 ps func, +8.4 ps func_swoff, hold +11.5 ps;
       DEF 201cd5c5, GDS 67bf7f4b

Own checks on grade 16 (``make g1200-handoff g1200-check-floorplan
g1200-bumps g1200-checks g1200-leakage g1200-paths``): all pass; hand-off
read-back 52 passed with three listed misses (setup arcs of ``pwr_sw_iso``
and ``rst_n`` at SS, 9.9 ps under the block's clocked check with the port
bound left out); worst macro input +8.4 ps, raw clamp term +48.0 ps at SS.

Sign-off 10, release 2.0: ``signoff run signoff/nbu_g1200.toml --record`` in
the working tree of 81f34db on grade 16: SIGNOFF PASS, 29 passed. Setup
+5.1 ps func and func_swoff (``wb_valid`` to ``u_writeback.clockgate$_15``),
+5.46 ns shift; hold +9.2 ps func, +7.8 ps shift at FF; IR VDD 1.34%, VDD_SW
1.84%, VSS 2.13%; power 96.2 mW; synth_cells 43,242; 54,850 placed cells;
port register skew 34.8 ps against 41.65 ps; frozen 0 changes; mutants 29 of
30 and 20 of 20 (27 of 30 and 18 of 20 by the locked testbench alone).

Not run for these layouts: the release runs (``--release``) of both
configurations, ``make signoff`` from a clean clone, ``.ci/run`` in a fresh
clone, and ``make g1200-slacks`` against release 1.1's new layout.
