Grades 01 to 10: the 1.2 GHz grade from synthesis to the routed layout
======================================================================

These runs take release 1.1's RTL through synthesis and a new layout at
833 ps, in the grade's copy of the tree (``make g1200``, 8 threads, commits
e30f129 and 19d353d for the flow, the grade's files as committed with this
record). Each run is ``make g1200`` from the synthesized netlist, which did
not change after grade 01. Grade 10 is the layout of release 2.0. Between runs the stage logs, the timing reports,
the congestion report and the layout picture were read, and every fix that
they justified went into the next run.

Synthesis
---------

Synthesis to 833 ps gave 43,301 instances (9,637 flops, 510 clock gates,
5.9% LVT), against 43,215 for release 1.1 at 909 ps, so the faster period
cost 86 cells. Its own estimate of the layout missed the clock by 185 ps
(FLOW-040), on an engine port's ``park`` logic and the clamp paths to
``eng4_req_ready`` to ``eng7_req_ready``, where release 1.1's netlist was
estimated 64 ps short at 909 ps. The placed timing showed neither class as
a miss: placement with ideal clocks met with +7.1 ps (grade 01) on RVT and
LVT. The floorplan check measures 53.69% at the floorplan, within 53 +- 2.

SRAM clock lead (DR-22)
-----------------------

The macro input paths show at the clock tree, where each macro's clock
leads its launching registers. Grade 01 stopped in the clock stage: a macro
that met the 50 ps lead when it was hung lost it when a later macro raised
a shared root gate, and the stage read 42.3 ps against its limit of 45 ps.
Commit e30f129 raises such a macro again after every macro is hung, and
takes out a trim buffer that puts a lead under its target. With 50 ps of
lead (grades 02 to 06), the leads came out at 50 to 70 ps at FF and 84 to
147 ps at SS, and the tree stage needed an SLVT pass to meet setup.

The flow's timing of every macro's input pins after the tree (grade 02,
``grades/g1200/path_classes.tcl`` on the clock-tree database) showed that
the hold that the lead buys is not needed:

.. list-table::
   :header-rows: 1

   * - Macro inputs, grade 02 after the tree
     - Worst setup at SS
     - Worst hold at FF
   * - ``u_group0.bank_port[1]``, worst setup
     - +15.7 ps
     - +94.0 ps
   * - ``u_region.u_group.bank_port[1]``, worst hold
     - +29.7 ps
     - +61.7 ps
   * - all 13 macros
     - +15.7 to +76.9 ps
     - +61.7 to +116.1 ps

The fastest path into any macro input takes about 70 ps from its clock edge
at FF, through the bank select and write multiplexers, so a lead of about
10 ps already meets the macros' 50 ps hold. Grade 07 also showed that the
50 ps target can't be met everywhere on the grade's placement: group 0's
root gate reached the clock root with ``bank_port[1]`` still short. Grade 08
set the target to 20 ps with trims in 8 ps steps, and grade 09 the stage's
limit to 5 ps, because the repairs after the tree took the shortest lead
from 19 to 9.7 ps. Hold repair pads any macro input that falls short.

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Grade 06, lead 50 ps
     - Grade 09, lead 20 ps
   * - SRAM leads, FF
     - 50.5 to 69.6 ps
     - 9.7 to 34.4 ps
   * - SRAM leads, SS
     - 84.2 to 146.6 ps
     - 41.0 to 87.8 ps
   * - worst setup before repair
     - -276.5 ps
     - -382.3 ps
   * - after repair on RVT and LVT
     - -74.4 ps
     - -31.6 ps
   * - after the SLVT pass
     - +10.2 ps, 5,130 SLVT
     - +24.6 ps, 4,478 SLVT
   * - global route, after repair
     - -10.5 ps with an SLVT pass, 6,533 SLVT
     - +10.8 ps on RVT and LVT alone, 3,214 SLVT
   * - routed, before repair
     - -49.7 ps
     - -26.2 ps

The two columns differ in the pins as well, which grade 09 copies from
release 1.0 (see Pins), so the placement differs too. The stage log does not
name the worst path before repair, and that figure was not traced further.
The request latency stays 4 cycles: no RTL changed, and the locked
testbench's latency run gives 4 (sign-off ``bench``).

Raw clamp term (DR-23)
----------------------

The raw term of the clamp enable, from ``pwr_sw_iso`` and ``rst_n`` to the
engine 4 to 7 outputs, has 499 ps. Synthesis at 833 ps built it faster than
release 1.1's, and the layout met it without a tree of its own: +57.1 ps at
the tree in grade 02 and +57.5 ps in grade 09's final stage
(``pwr_sw_iso`` to ``eng5_rsp_data[41]``). It is not the worst path of any
run, so the buffer tree that the specification keeps for a miss was not
built.

Pins
----

The sign-off run on grade 02's layout failed ``frozen``: 2,555 pins and
2,503 places in the pin order differed from release 1.0, because the pin
placer chooses places from the netlist. From grade 07 the floorplan copies
every signal pin from release 1.0's floorplan DEF
(``grades/g1200/pins.tcl``), and ``frozen`` passes.

Leakage (DR-24)
---------------

Grade 02 met timing with 6,529 SLVT cells, and ``grades/g1200/leakage.tcl``
measured what each flavour adds over its RVT twin at SS: 0.53 mW from SLVT
and 0.07 mW from LVT, 0.60 mW against the budget of about 0.35 mW. The
grade's routed repair now gives slack back as leakage
(``grades/g1200/vt_policy.tcl``). In the global-route stage (grade 03) the
recovery refused to act, because paths still failed there, and in the
routed repair with the routed margin of 3 ps (grades 04 and 05) it took its
whole pass back, because its finish left a path at 1.4 ps (RSZ-9930). With
6 ps it held (grade 06).

.. list-table::
   :header-rows: 1

   * - Routed layout
     - SLVT cells
     - Added by LVT and SLVT at SS
     - Setup, flow
   * - grade 02, no recovery
     - 6,529
     - 0.598 mW
     - +3.0 ps
   * - grade 06, recovery at 6 ps
     - 2,722
     - not measured
     - +2.8 ps
   * - grade 09, lead 20 ps and recovery
     - 1,429
     - see below
     - +0.8 ps
   * - release 1.1 at 909 ps
     - 0
     - 0.139 mW (13,786 LVT)
     - +6.0 ps

Spares (DR-25)
--------------

The placement stage adds 129 spare groups after global placement, 903 cells
and 67.7 um2, 1.00% of the 6,748 um2 of placed cells, 93 groups on VDD and
36 on VDD_SW, each of a NAND2x1, NOR2x1, INVx1, AO21x1, OA21x2, BUFx2 and a
TIELOx1 that ties their inputs (``build/g1200/pnr/spares.txt``). In grade
02 the tie net carried its tie cell's name, and the simulator's warning on
it, as the last line of every gate-level run, failed all 12 netlist-bench
runs. From grade 03 the net is ``spare_gNNN_low``.

Last near misses
----------------

The sign-off run on grade 09 failed ``slack`` on one endpoint in ``func``
and ``func_swoff``: -2.3 ps from ``wb_valid`` to the enable of
``u_writeback.u_clock_gate.u_icg``, which the flow's final stage read at
+0.8 ps. Sign-off counts the input budget from a register whose clock
arrives at 397.3 ps, against the flow's mean of 392.5 ps. The path passes a
delay cell (``hold51027``, HB1xp67, 37.6 ps) that hold repair put at the
port for the registers on the same net, while the root gate's own enable
check needs none. Grade 10's routed repair ends with
``grades/g1200/last_fixes.tcl``, which swaps each delay cell on a path under
8 ps of setup for a faster cell, and keeps a swap only where the worst hold
of every mode stays at the routed margin:

.. code-block:: text

   Last fixes: hold51027 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, setup at u_writeback.u_clock_gate.u_icg/ENA from 1.7 to 13.6 ps
   Last fixes: hold51027 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, setup at u_writeback.u_clock_gate.u_icg/ENA from 13.6 to 20.5 ps
   Last fixes: input32424 from HB3xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, setup at engine[0].u_port.clockgate$_1/ENA from 7.7 to 43.6 ps
   Last fixes: 5 of 5 swaps kept, worst setup slack 3.4 ps, worst hold slack 12.0 ps

.. list-table::
   :header-rows: 1

   * - Final stage
     - Grade 09
     - Grade 10
   * - setup, SS, every functional mode
     - +0.8 ps
     - +2.6 ps
   * - hold, FF, every mode
     - +12.0 ps
     - +12.0 ps
   * - sign-off ``slack``
     - -2.3 ps, 1 endpoint
     - passes (see the README)

Grade 10's own timing of the two path classes on its extracted wires
(``make g1200-paths``) gives the worst macro input at +7.7 ps of setup at SS
(``u_group0.bank_port[0]``), the least hold at a macro input at +26.1 ps at
FF (``u_linestore.bank[0].u_vectors``), and the raw clamp term at +57.5 ps.

Leakage of grade 10
-------------------

``make g1200-leakage`` on grade 10's final layout, at SS:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Leakage
     - As RVT
     - Added
   * - RVT
     - 43,105
     - 0.072 mW
     - 0.072 mW
     -
   * - LVT
     - 9,357
     - 0.104 mW
     - 0.016 mW
     - 0.089 mW
   * - SLVT
     - 1,429
     - 0.094 mW
     - 0.002 mW
     - 0.092 mW
   * - spares (RVT)
     - 903
     - 0.001 mW
     - 0.001 mW
     -

LVT and SLVT add 0.181 mW, within the budget of about 0.35 mW, and release
1.1's LVT cells add 0.139 mW. ``make idle-power`` measures 1.941 mW of
standard-cell power idle against 15.590 mW under the workload, 12.5%
(limit 15%), and ``make layout-figures`` 2.61% SLVT (1,429 of 54,794
standard cells, limit 28%) and 56.4% utilization.

Endpoint slacks
---------------

``make g1200-slacks`` times release 1.1's routed layout at 909 ps with its
own constraints and at 833 ps with the grade's, and grade 10 with the
grade's, on extracted wires (``func``, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Setup slack
     - 1.1 at 909 ps
     - 1.1 at 833 ps
     - 2.0 at 833 ps
   * - under 0
     - 0
     - 753
     - 0
   * - 0 to 10 ps
     - 3
     - 252
     - 15
   * - 10 to 25 ps
     - 68
     - 540
     - 183
   * - 25 to 50 ps
     - 262
     - 1,452
     - 725
   * - 50 to 100 ps
     - 1,772
     - 4,186
     - 4,617
   * - 100 to 200 ps
     - 7,016
     - 4,026
     - 5,503
   * - 200 ps and over
     - 14,485
     - 12,397
     - 12,563
   * - worst
     - +6.0 ps
     - -66.5 ps
     - +2.6 ps

Release 1.1's layout at 833 ps misses at 753 endpoints, by up to 66.5 ps,
about the -60 ps that the plan foresaw on the macro input paths. Its worst
ends are group 0's bank 0 write-data and address pins (``wd_in[120]``
-66.5 ps, ``addr_in[5]`` -63.1 ps), an engine port's ``used_q[1]``
(-64.9 ps) and the scoreboard's clock-gate enables (-59.9 ps). The
grade's hold histogram keeps release 1.1's shape, with every end at 10 ps
or more (4,939 ends between 10 and 25 ps, against 5,206).

Global and detailed route
-------------------------

Global routing ends with edges over the adjusted capacity, all with free
tracks: 383 tracks in grade 02 and 221 in grades 09 and 10, against 259 in
release 1.0, and detailed routing left no router marker in any run.

Hand-off read-back
------------------

On grade 06's layout the SS model's clock-to-output arcs of ``scan_out[0]``
and ``scan_out[8]`` read 6.2 to 8.6 ps under the block's own arrivals (the
tolerance is 6.0 ps). Chain 0's last flop lay about 100 um from its pin,
through two slew buffers with 100 to 130 ps slews. The chains of grades 09
and 10 end elsewhere, and their arcs read within 4.7 ps (``wb_ready``), so
grade 10's read-back passes 53 checks with no listed miss. The cause in the
model was not proven, and a chain end far from its pin can bring it back.

Sign-off 08
-----------

``signoff run signoff/nbu_g1200.toml --record`` on grade 10, in the working
tree of commit f155198, gave SIGNOFF PASS with 29 checks passed and wrote
21 figures to ``runs/signoff.csv`` (not compared, as a record run does).
Faults are planted only at a release, so they were not run.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 503 s
   PASS  slack        54 of 54 items passed, 663 s
   PASS  ir           3 of 3 items passed, 1493 s
   PASS  sdc          30 of 30 items passed, 3227 s
   SIGNOFF PASS nbu_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off 08
     - func, func_swoff
     - shift
   * - setup, SS
     - +3.2 ps (``eng2_rsp_ready`` to ``engine[2].u_port.clockgate$_26``)
     - +5.47 ns
   * - hold, FF
     - +9.9 ps (a scan hop into ``engine[2]``'s queue)
     - +9.7 ps (``apb_paddr[8]``)
   * - port register skew, SS
     - 37.5 ps (limit 41.65 ps)
     - 37.5 ps
   * - IR drop
     - VDD 1.26%, VDD_SW 1.96%, VSS 2.13%
     -
   * - power, SS, workload
     - 95.3 mW
     -

The worst setup is again an input into a clock gate's enable. Its hold
cell (``hold51014``) is a BUFx2 already, which ``last_fixes.tcl`` does not
swap, since it takes delay cells alone. The flow's final stage read the
worst setup at +2.6 ps, 0.6 ps under sign-off.

The mutant check drew a control mutant that the locked testbench lets
pass: ``engine[3].u_port.pop`` stuck at 0 in the logic of ``queue_id_q``,
so a queued answer's id is cleared as the queue shifts. The testbench is
locked for the grade, so the better test is an extra bench,
``tests/cases/queue_order_tb.sv``. With it, ``signoff run
signoff/nbu_g1200.toml --only bench,mutants`` catches the mutant (control 20
of 20, ``queue_order_tb.test=latency``). At a release only the locked
testbench counts, which gives 27 of 30 and 19 of 20 (bars 26 and 14).

The release run with its twelve planted faults follows below.

Release runs
------------

A clean clone of commit 326de1d, with ``build/`` an empty link, rebuilt the
grade (``make g1200-signoff-build``) and release 1.0 (``make gds``) with the
same sums: the grade's DEF 35c84505 and GDS 7477d0f7, release 1.0's DEF
0a12bec9 and GDS 98f0c4dd. Every own check of the grade passed there, and
the read-back passed 53 checks with no listed miss.

``signoff run signoff/nbu_g1200.toml --release`` in that clone gave SIGNOFF
FAIL: 30 checks passed, the record compared (23 of 23), and 10 of the 12
planted faults caught. Two faults did not reach their checks:

.. code-block:: text

   fail bump_strap_moved: the command exited with 0 and did not print 'bumps: FAIL'
   error region_clamp_open: the fault's build failed, which is no catch (...): netlist-faults: clamp u_clamp_eng5.slice[199].bit_clamp has no pin on a clamp_n net

``make g1200-bumps`` built the floorplan again in the sign-off command's
copy, which lacks the project's large built files, and so judged a new
floorplan and not the damaged one. The open-clamp fault looked for a
``clamp_n`` net only at the root of the clamp's enable, and the grade's
repair had buffered ``clamp_n[1]``. Commit a6d354b reads the floorplan as it
stands and follows the buffers in front of each clamp pin. By hand, the
region check fails on the grade's netlist with the clamp tied open
(``clamped output of the region not 0``), and ``bumps.py`` fails on a copy
of the floorplan with a VDD strap moved.

The same clone, brought to commit a6d354b with ``git pull`` (the commits
after 326de1d change the fault build script, make targets, CI and
documents, and no input of a layout stage; ``make g1200-tree`` copied the
tree again and no stage ran), then gave with ``--release``:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 277 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS nbu_g1200: 31 passed; not applicable: antenna, rebuilt, levels

Not run yet: ``make signoff`` at its defaults on all three configurations
in one run from a clean clone of the release commit, and the release run
after it there, as the issue of the grade asks. They take about four hours
together.
