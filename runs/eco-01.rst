ECO 01: clamp control in scan mode, release 1.1
===============================================

Release 1.1 changes one rule: in scan mode the isolation clamps follow the
``pwr_sw_iso`` port, where release 1.0 opened them. The change is an ECO on
the routed database of release 1.0, not a new layout. Up to commit
f243895, ``make`` rebuilt release 1.0 from its commit (cfb33a7) into
``build/release-1.0`` and stopped unless its DEF checksum was the released
one (0a12bec9...). The patch stage (``flow/patch.tcl``, now
``eco/eco1/patch.tcl``) then worked on that database, and the final stage,
the GDS merge and the hand-off views followed as before. Since commit
a7e01b7 the tree is release 1.0 itself and release 1.1 is ECO 1, a patch
applied to a copy of it (section Release 1.1 kept as ECO 1); the sections
before that one keep the names of their time. Every figure below comes from
``make final patch-slacks`` on 8 threads of the layout of commit ea26eae,
unless a sign-off run is named.

Patch
-----

``scripts/clamp_patch.py`` reads the clamp control from the synthesized
netlist of the new RTL: ten AO21 gates, one for each ``clamp_closed_q`` bit,
and four gates of shared terms (``u_iso_control``). The cells are
instantiated in the RTL and kept through synthesis, so the patch takes them
as they are, each pin described by the signal it carries (a register output,
a port or another patch cell). In the database the stage removes the gate
that drives each ``clamp_n`` net and the six gates of the old shared terms
that no other cell reads, places each new clamp gate where the gate it
replaces stood, and lets the detailed placer move only the new cells into
free sites, with every other cell locked. Fill cells beside a new cell are
taken out first and put back under their own names where no new cell stands.

The clamp paths were timed on placement estimates at three points::

    Patch: clamp paths to the engine 4 to 7 pins, worst setup slack 14.2 ps at the slow corner on the 1.0 placement
    Patch: clamp paths to the engine 4 to 7 pins, worst setup slack -1.1 ps at the patch's first placement
    Patch: clamp paths to the engine 4 to 7 pins, worst setup slack 12.6 ps at the slow corner after sizing

At the first placement the synthesized cells are RVT, and an AO21x2 of RVT
costs 14 ps more than the AO21x1 of LVT that it replaced on the worst path.
With placement frozen the repair may only size and buffer the patch: every
release 1.0 cell and every net that the patch does not connect is held
(``set_dont_touch``), and repair_design and repair_timing run on what is left.
They chose LVT for eight of the ten clamp gates and sized the shared gates,
and added four buffers. Two of those buffer the shared terms, which reach
both groups of clamp gates 65 um apart. One buffers the ``rst_n`` port's delay
cell (HB3xp67), which in release 1.0 drove one inverter and now also drives
the shared gate. Before that buffer the final stage read -58 ps on the
asynchronous bound of ``rst_n`` to ``eng7_rsp_data[39]``, through the raw term of
the clamp enable. A first build of the shared terms from separate AND and OR
gates cost one more stage on that path (-1.9 ps); commit 274df98 merged them
into one AO21.

The router rerouted only the nets whose pins changed, with their old wires
taken away first, and left no marker. The whole stage takes about two
minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells added, removed, resized, moved
     - 18, 16, 0, 0
     - sign-off ``frozen`` figures
   * - nets rerouted
     - 40 (36 by the patch, 4 neighbours moved by the router)
     - sign-off ``frozen`` figure, ``build/pnr/patch.log``
   * - fill cells under the new cells
     - 38 (not counted by ``frozen``)
     - ``build/pnr/patch.log``
   * - router markers
     - 0
     - ``build/pnr/patch.log``

``signoff/nbu.toml`` names the 16 removed cells under ``[frozen]``, which keeps
pins, pin order, outline, placement and clock tree against the release 1.0
DEF. The check passed (6 of 6 items).

Before and after
----------------

Endpoint slacks of both layouts, each timed in every mode at both corners on
its own extracted wires by ``scripts/endpoint_slacks.tcl`` and compared by
``scripts/slack_compare.py`` (``make patch-slacks``):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.0
     - Release 1.1
     - Endpoints changed by over 0.5 ps
     - Largest loss
   * - func, setup at SS
     - +9.7 ps
     - +6.0 ps
     - 1,273 of 23,605
     - 44.2 ps
   * - func, hold at FF
     - +10.5 ps
     - +10.5 ps
     - 54 of 23,598
     - 8.3 ps
   * - func_swoff, setup at SS
     - +9.7 ps
     - +9.5 ps
     - 1,272 of 23,923
     - 68.6 ps
   * - func_swoff, hold at FF
     - +10.5 ps
     - +10.5 ps
     - 45 of 22,789
     - 1.3 ps
   * - shift, setup at SS
     - +5,465 ps
     - +5,465 ps
     - 1,449 of 23,405
     - 226 ps
   * - shift, hold at FF
     - +10.5 ps
     - +10.5 ps
     - 66 of 23,405
     - 48.8 ps
   * - clamp paths to the engine 4 to 7 pins, func setup at SS
     - +60.3 ps
     - +57.3 ps
     -
     -

The worst func setup is now the asynchronous bound of ``rst_n`` through the
raw term of the clamp enable to ``eng7_rsp_data[39]`` (+6.0 ps, +20.2 ps in
release 1.0); the worst register path is unchanged (+9.5 ps at an SRAM
write-data pin). The large setup losses are all on paths through the patch,
with hundreds of picoseconds left in ``shift``.

Hold at FF is unchanged at its worst in every mode. The endpoints that lost
most are the clamped outputs, whose paths run through the patch and which
keep at least 76 ps (``scan_out[13]`` lost 48.8 ps in ``shift``, 127.1 to
78.3 ps). The largest loss elsewhere is 6.3 ps at
``u_scoreboard.engine_queue[6].count_q[0]``, which keeps 85.9 ps. No endpoint
left with under 35 ps of hold lost more than 1.3 ps, and none under 20 ps
more than 0.9 ps (``clamp_closed_q[8]``'s scan input, 18.1 to 17.2 ps). The
comparison is by endpoint, so a loss on an untouched net shows only where
such a net lies on an endpoint's worst path. The 6 ps of hold that the
routed repair leaves for flat timing at the chip level is intact.

What was not checked
--------------------

- The hazard freedom of the clamp gate as ``scan_mode`` changes was not
  simulated with cell delays. It is proved by ternary simulation since
  (section Clamp hazard proof below).
- The patch's repair saw placement estimates, which read the rst_n path 60 ps
  worse than the extracted wires do; the final stage's extracted timing is
  what counts.
- The sign-off figures of the patched layout are in Sign-off 06 below.

Sign-off 06
-----------

In a clone of commit ea26eae, with ``build/`` seeded from the working build
(the stamps of the release 1.0 build and of synthesis were unchanged), ``make
signoff SIGNOFF_ARGS=--record`` rebuilt the patch, the final stage, the GDS
and the hand-off views, read them back (53 passed, no listed miss), passed
every own check (``region-scan`` and ``capture-proof`` in both states
included), and ran the whole sign-off command with ``--record`` (65
minutes)::

    PASS  frozen       6 of 6 items passed, 754 s
    PASS  slack        54 of 54 items passed, 866 s
    PASS  ir           3 of 3 items passed, 1832 s
    PASS  clocks       21 of 21 items passed, 3923 s
    N/A   faults       11 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 05, release 1.0
     - Sign-off 06, release 1.1
   * - setup, SS, func
     - +16.4 ps (SRAM address path)
     - +7.3 ps (``rst_n`` to ``eng7_rsp_data[39]``, its asynchronous bound);
       +16.4 ps register to register
   * - setup, SS, func_swoff and shift
     - +16.4 ps, +5.47 ns
     - +16.4 ps, +5.47 ns
   * - hold, FF, func and func_swoff
     - +9.4 ps (``eng2_req_cand[58]``)
     - +10.3 ps (a scan hop in ``engine[3].u_port``)
   * - hold, FF, shift
     - +10.1 ps
     - +9.5 ps (``eng2_req_cand[58]``)
   * - clock latency at SS, skew, port register skew
     - 379 ps, 48.2 ps, 27.5 ps
     - 379 ps, 48.2 ps, 27.5 ps (limit 45.5)
   * - static IR drop, VDD, VDD_SW, VSS
     - 1.40%, 1.69%, 1.95%
     - 1.40%, 1.69%, 1.95% (limit 2.4%)
   * - power at SS, idle standard-cell power
     - 87.7 mW, 12.9% of full load
     - 87.7 mW, 12.9% of full load (1.88 against 14.56 mW)
   * - synthesized cells, placed cells, hold cells
     - 43,298, 54,304, 1,362
     - 43,202, 54,306, 1,362
   * - router, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - exceptions, excepted endpoints
     - 16, 5,362
     - 18, 9,582 (the bound and the hold exception of ``pwr_sw_iso`` in
       ``shift``)

Sign-off's worst hold is now +10.3 ps in the functional modes and +9.5 ps in
shift, where release 1.0 read +9.4 ps and +10.1 ps. The path from
``eng2_req_cand[58]`` does not pass the patch; why sign-off now reads it
worse in shift and better in func was not examined. The record moved by more
than 2% only in the constraint figures (exceptions, excepted endpoints and
the sum of the maximum delays), which the new bound in ``shift`` explains.


Clamp hazard proof
------------------

``make clamp-hazard`` (``scripts/clamp_hazard.tcl``) was added after the
first release run. It reads a netlist into the timer with the slow views,
holds the ten ``clamp_closed_q`` registers' outputs and ``pwr_sw_iso``,
leaves ``scan_mode`` and every other input unknown, and reads the value of
each of the 1,127 clamp enables from the timer's constant propagation, which
evaluates each cell's Liberty function in three-valued logic and resolves no
reconvergent unknown. It first reads the polarity from the netlist (registers
closed, ``pwr_sw_iso`` 0: ``scan_mode`` 0 closes, 1 opens) and requires
``scan_mode`` to reach every enable while the sources disagree. Runs by hand
on the netlists named, each in about 5 seconds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Sources disagree
     - Both close
     - Both open
   * - release 1.1 ``final.v`` (layout d0791c9d...)
     - 1,127 unknown
     - 1,127 at 0: held
     - 1,127 at 1: held
   * - release 1.0 ``final.v`` (layout 0a12bec9...)
     - 1,127 unknown
     - 1,127 unknown: FAIL
     - 1,127 at 1: held
   * - 1.1 copy, consensus term tied off (``cut-consensus``)
     - 1,127 unknown
     - 1,127 at 0: held
     - 1,127 unknown: FAIL
   * - 1.1 copy, scan term without ``pwr_sw_iso`` (shared AND's input tied to 1)
     - 1,127 unknown
     - 1,127 unknown: FAIL
     - 1,127 at 1: held

The proof's model is the gate-and-wire delay model of ternary simulation:
it holds for any cell and wire delays, if each library cell holds its
output while one input moves and another input controls it. That
assumption about the AO21 and AND2 cells is not checked, and no simulation
with cell delays was run. The check runs in ``make signoff`` and in CI, and
the consensus copy is planted as the fault ``clamp_consensus_removed``
(release only).


Region cells from the power netlist
-----------------------------------

Up to sign-off 06, ``region-x``, ``region-scan`` and the capture proof took
the region's cells by the name ``u_region``. The layout puts 1,927 more cells
on VDD_SW inside the fence (477 rebuffers, 383 hold cells, 309 remap
buffers, 243 slew buffers, 132 scan-enable tree cells, 382 clock tree and
clock delay cells and one trim cell) whose names don't say so. The checks now read the power netlist
of the same layout (``scripts/supply_cells.py``) and take every cell whose
VDD pin is on VDD_SW. They fail when an instance is missing from the power
netlist, a supply pin is on neither VDD nor VDD_SW, or an instance named
after the region is on VDD. Runs by hand on the patched layout
(``final.v`` and ``final_pg.v`` of layout d0791c9d...):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``region-x``
     - passes; 11,996 VDD_SW cells drive 11,997 nets, forced unknown while
       isolated
   * - ``region-scan``
     - passes; 1,648 VDD_SW nets reach cells outside and are forced unknown;
       no unknown in 6,812 always-on scan flops after 4 captures
   * - ``capture-proof``
     - passes in both states; with ``pwr_sw_iso`` at 1, no output of the
       11,996 VDD_SW cells reaches any of 17,257 endpoints, SRAM inputs and
       output ports or 7,141 clock pins outside the region
   * - power netlist copy with ``hold47956`` (an always-on BUFx2 driving the
       D pin of ``u_writeback.skid_data_q[65]``) moved to VDD_SW
     - ``capture-proof`` fails with ``pwr_sw_iso`` at 1 (1 input reached);
       ``region-scan`` passes, because that flop's clock gate stayed closed
       in all four captures; the name-based checks could not have seen it
   * - ``open-scan-clamps`` fault on both netlists (``--supply``)
     - ``region-scan`` fails (clamp outputs not at 0 at start) and
       ``capture-proof`` fails (2,108 inputs reached), as before
   * - power netlist of release 1.0 with the netlist of 1.1
     - ``region-x`` stops: 18 instances missing from the power netlist
   * - power netlist missing
     - ``region-scan`` fails (missing input)

Placement now writes ``place_pg.v`` as well, for the checks that CI runs on
the placed netlist. The planted faults that run these checks now name the
power netlist among the files they need, and the ``open-scan-clamps`` fault
damages both netlists.


Release run
-----------

Release 1.1 is commit 907eedc, which adds to ea26eae sign-off 06's record,
the documents and a fix to the make rule that copies release 1.0's
floorplan: a first clean clone of bc64cda stopped at the floorplan check,
which found no floorplan DEF, because the placement copy had been asked for
alone. Everything below ran in one clone of 907eedc, made fresh and left
unchanged, with ``build/`` a link to an empty folder.

``make signoff`` rebuilt release 1.0 from cfb33a7 (DEF sum 0a12bec9..., equal
to the released one, about 7 minutes), patched it and reached the same DEF
and GDS as sign-off 06 (d0791c9d... and a97528ec...). The read-back passed
53 checks with no listed miss and every own check passed. Its own sign-off run gave SIGNOFF PASS, 30 checks passed with the record compared (23 of 23), in 69 minutes.

The release run, ``signoff run signoff/nbu.toml --release``, was started in
the same clone once the build was done, beside ``make signoff``'s own checks
and sign-off run. It ended in 84 minutes::

    PASS  exceptions   3 of 3 items passed, 4714 s
    PASS  clocks       21 of 21 items passed, 4714 s
    FAIL  faults       10 of 11 items passed, 305 s
            fail region_clamp_open: the command exited with 2 and did not print 'port 5 drives an unknown value'
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL nbu (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The fault ``region_clamp_open`` ties one clamp of ``eng5_req_ready`` open.
``make region-x`` did fail on that netlist, but the testbench's new clamp
check stopped the run first, at cycle 1 (``clamped output of the region not
0 at a clk edge``), so the message that the entry expected never came. The
entry now expects the new message.

Second release run
------------------

Release 1.1 is commit 4b7eea1. It adds to 907eedc the updated fault entry,
the clamp hazard proof and the region cells taken from the power netlist
(sections above), with a planted fault for the proof. A clean clone of
930c9f6 had been started first, and was stopped during its sign-off runs
when these checks changed, so it has no verdict. Everything below ran in one
clone of 4b7eea1, made fresh and left unchanged (``git status`` clean), with
``build/`` a link to an empty folder.

``make signoff`` rebuilt release 1.0 from cfb33a7 (DEF sum 0a12bec9...,
equal to the released one), patched it and reached the same DEF and GDS as
sign-off 06 (d0791c9d... and a97528ec...). The read-back passed 53 checks
with no listed miss. Every own check passed, ``clamp-hazard`` included, and
``region-x``, ``region-scan`` and the capture proof took 11,996 VDD_SW cells
from ``final_pg.v``. Its own sign-off run gave SIGNOFF PASS, 30 checks
passed with the record compared (23 of 23); the whole ``make signoff`` took
105 minutes.

The release run was started in the same clone once the read-back was done,
beside ``make signoff``'s own checks and sign-off run, and ended in 80
minutes (excerpt of its report)::

    PASS  frozen       6 of 6 items passed, 759 s
            note: placement: frozen.except allows 16 changes
    PASS  slack        54 of 54 items passed, 943 s
    PASS  clocks       21 of 21 items passed, 4450 s
    PASS  faults       12 of 12 items passed, 338 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... setup_slack_ns=0.007326 hold_slack_ns=0.009488 ...
    SIGNOFF PASS nbu: 31 passed; not applicable: antenna, rebuilt, levels

All twelve planted faults were caught with their expected messages:
``region_clamp_open`` with the testbench's clamp check, and the new
``clamp_consensus_removed`` by ``clamp-hazard``. Release 1.1 is signed off.

``make signoff`` ran again on commit 0be1edb (the records above, no design
file changed) in a fresh build folder on a newly started machine: release
1.0 rebuilt with its released DEF sum, the same final DEF and GDS
(d0791c9d... and a97528ec...), the read-back 53 passed with no listed miss,
every own check passed, and the sign-off run gave SIGNOFF PASS, 30 checks
passed with the record compared (23 of 23), in 75 minutes. Its reports are
the release 1.1 side of the section below.

Hold at FF between the releases
-------------------------------

Sign-off's worst hold at FF moved between release 1.0 and release 1.1 on
paths that do not pass the patch: func from +9.4 to +10.3 ps, shift from
+10.1 to +9.5 ps. The cause is the register that the port budgets count
from, not a path.

What was run: sign-off's ``slack`` check alone on release 1.0, in
``build/release-1.0/src`` as ``make`` rebuilt it (``signoff run
signoff/nbu.toml --only slack`` with an output folder of its own: PASS, 54 of
54, hold +9.4 ps); the ``slack`` check of ``make signoff`` on release 1.1
(commit 0be1edb, the same layout as 4b7eea1: hold +10.3 ps in func, +9.5 ps
in shift); and, by hand, timer sessions set up as sign-off's fast-corner
session (its database, its fast parasitics, its Liberty set, one corner
loaded) that list each register's clock arrival midway between early and
late, as the constraints' mean-arrival helper measures it. These sessions
are not part of the repository; the layout router could not read sign-off's
database, so they ran in the open timer that sign-off runs. Both sessions
reproduced sign-off's choice of register and the 1.0 slack to 0.1 ps.

- The worst shift hold is the same path in both releases,
  ``eng2_req_cand[58]`` to ``engine[2].u_port.intake_cand_q[58]``, with the
  same cells, the same data delays to 0.1 ps and the same capture clock
  (252.5 ps). Only the input delay's reference changed: 1.0 counts from
  ``u_scoreboard.engine_queue[6].cand_q[0][16]`` (early arrival 211.6 ps),
  1.1 from ``u_region.engine[3].u_port.data_word_q[83]`` (211.1 ps).
- In func, 1.0 counts from ``engine[0].u_port.queue_word_q[0][85]`` (early
  211.0 ps, late 243.9 ps) and 1.1 from ``u_apb_regs.ctu_count_q[11]``
  (212.6 and 242.3 ps). The same input path reads +9.4 ps in 1.0 and +11.0
  ps in 1.1, so a scan hop inside the block, +10.3 ps, is now the worst.
- The register nearest the mean midpoint changed because the mean moved by
  0.004 ps (227.459 to 227.463 ps in shift, of 9,637 registers). A hundred
  registers arrive later by more than 0.05 ps, at most by 1.1 ps
  (``clamp_closed_q[1]`` and ``[3]``), and all lie below one clock net,
  ``clknet_leaf_14_clk``. Its route is unchanged, but its extracted wire
  capacitance rose from 15.4 to 16.2 fF: ``scripts/route_neighbours.py``
  on the two DEFs shows that ``net46715``, which the patch rerouted after it
  lost the four old shared-term gates as loads, now runs 14.2 um beside it on
  the next M6 track (gap 0.064 um). It is the only clock net whose extracted
  capacitance changed.
- Candidates for the reference sit within 0.004 ps of the mean midpoint but
  spread differently between early and late arrival, so a change of the
  mean far below a picosecond moves the port hold budgets by up to 1.6 ps.
  The project's own comparison above (``make patch-slacks``) saw no change
  at the worst hold, since the flow loads both corners in one session and
  picks the register nearest the mean at both.

The 6 ps of hold that the routed repair leaves for flat timing at the chip
level covers such moves; no fix was made. The same sensitivity holds for any
later layout change that touches a clock net's neighbours.

Release 1.1 kept as ECO 1
-------------------------

Up to commit f243895, release 1.1 changed the RTL, testbench, design file,
UPF, scan shift constraints, synthesis script and sign-off configuration in
place, and ``make`` rebuilt release 1.0 from an older commit. Since commit
a7e01b7 the tree is release 1.0 again (its locked RTL, testbench,
constraints, UPF, synthesis and layout scripts, and ``signoff/nbu.toml``
with its nine planted faults and its read-back miss), and release 1.1 is
ECO 1:

- six patches, ``eco/eco1/{rtl,tb,design,upf,constraints}.patch`` and
  ``tools/synth_eco1.patch``, made from the release 1.1 files of commit
  f243895 against those of release 1.0, which ``make eco1-tree`` applies in
  order to a copy of the tree in ``build/eco1/src``, stopping on one that
  does not apply. Applied to release 1.0's files they give release 1.1's,
  byte for byte. ``scripts/tree_design.py`` then writes
  ``build/eco1/design.json``, the copy's design file with every path named
  from the project's root, since the sign-off command resolves them there;
- the ECO stage, ``eco/eco1/patch.tcl`` and ``eco/eco1/clamp_patch.py``,
  run in the copy on ``build/pnr/final.odb``, the tree's own routed
  database, with the final stage, GDS, picture, hand-off views and own
  checks of release 1.1 under ``build/eco1``. The copy reads its own list of
  read-back misses, ``eco/eco1/handoff_misses.txt``, which is empty;
- ``signoff/nbu_eco1.toml``, which includes the locked ECO limits, reads the
  copy, keeps ``[frozen]`` from ``build/pnr/final.def`` with the 16 removed
  cells, sets the ECO's goals on the frozen figures and plants twelve faults,
  whose checks run in the copy (``make eco1-check``).

The change is one of form: both layouts were built again from an empty
``build/`` in the working tree and came out as released.

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.0 (``make gds``)
     - Release 1.1 (``make eco1``)
   * - Final DEF, md5
     - 0a12bec94627ed77d7141be40ce0a132, the released sum
     - d0791c9d92d4bef093af89148a7c4ef7, as at 4b7eea1
   * - GDS, md5
     - 98f0c4dd12027383a10cf316917c3869, as at cfb33a7
     - a97528ec21608888109ae8f8d617afa6, as at 4b7eea1
   * - Routed picture
     - not drawn for release 1.0
     - the committed ``doc/images/routed.png``, byte for byte
   * - Hand-off read-back
     - 52 passed, 2 listed misses (the ``rst_n`` arc), as in release 1.0
     - 53 passed, no listed miss, as at 4b7eea1
   * - Time, 8 threads
     - 11 minutes from the RTL
     - 4 minutes from the synthesized netlist (patch, final, GDS)

The patch stage printed the lines of sign-off 06: 14 cells added and 16
removed, 18 added in all with 38 fill cells under them, clamp paths at
+14.2, -1.1 and +12.6 ps at the three points, 36 nets routed again and no
router marker. Release 1.0's placement script does not write the placed
power netlist (``place_pg.v``) that commit 4b7eea1 added, so CI now runs on
the placed netlist only the checks that need none: ``scan-shift``,
``xcheck``, ``netlist-bench`` and the capture proof with ``pwr_sw_iso`` at 0.
``capture-proof`` takes ``CAPTURE_PROOF_HELD=0`` for release 1.0, which
opens every clamp in scan mode, and ``make signoff`` runs ``region-scan``,
``clamp-hazard``, ``scan-isolation`` and the proof at 1 on release 1.1 alone.

ECO checks on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's configuration takes its design file and synthesized netlist from
``[vars]``, so that each can be swapped for release 1.0's with ``-D``.
Each run was meant to fail, and did:

- ``signoff run signoff/nbu_eco1.toml -D
  design_file=build/eco1/design_rtl_1.0.json --only bench``, the ECO's
  testbench on release 1.0's RTL (``make eco1-design-rtl-1.0``): FAIL, 15 of
  16 items passed. The region run stopped at three errors of the clamp
  check, the first ``clamped output of the region not 0 after a change
  (scan_mode 1, rst_n 1, pwr_sw_iso 1, scan_out 0000)``.
- ``signoff run signoff/nbu_eco1.toml -D
  synth_netlist=build/synth/nbu_top.v --only gatesim,equiv``, release 1.0's
  synthesized netlist against the ECO's final one: ``equiv`` FAIL, 800 of
  1,637 outputs and 2,286 of 9,639 registers' next states differ (the
  outputs of engines 4 to 7 first).

- ``--only gatesim`` with the same swap: FAIL, 23 of 24 items passed. The
  region run fails on release 1.0's synthesized netlist from all four starts
  (three random seeds and all ones), stopped at three errors.
- ``-D design_file=build/eco1/design_rtl_1.0.json --only rtl``, the ECO's
  final netlist against release 1.0's RTL: FAIL, 3 of 6 items passed. 800
  of 1,637 outputs, 4,215 of 9,607 registers' next states and 14 macro
  inputs differ.

The ECO's own checks of scan with the region off were run on release 1.0's
final netlist in the same working tree, and fail there as they must:

- ``make region-scan CHECK_NETLIST=build/pnr/final.v``: FAIL, 1,127 of
  1,127 clamp outputs not at 0 from the start, 1,068 of 6,812 always-on scan
  flops unknown after the second capture (``clamp outputs not at 0, VDD_SW
  scan outputs not at 0, always-on scan flops unknown after capture,
  always-on scan outputs unknown``).
- ``make capture-proof CHECK_NETLIST=build/pnr/final.v
  CAPTURE_PROOF_HELD=1``: FAIL, 2,108 endpoints, SRAM inputs and output
  ports outside the region reached from the 11,996 VDD_SW cells.

The first run of ``gatesim`` and ``rtl`` here was stopped before it ended:
four sign-off runs side by side (two with ``--record``, the CI run and this
one) took the machine's 47 GB, and the kernel stopped one of the record
runs, which was then run again alone beside the other.

CI
~~

``.ci/run`` in a fresh clone of commit a7e01b7, with an empty ``HOME``,
passed its 12 steps (lock, both levels' bench and early checks, coverage
and mutants on the ECO's RTL, the ECO's clamp bench, release 1.0 through
placement with its equivalence proof and the checks of its placed netlist)
in 1,118 s, at low priority beside a sign-off run. It was not run again on
the later commits, which change the Makefile's sign-off step and documents
only.

Sign-off of both levels
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off 07 is ``signoff run CONFIG --record`` on both configurations, side
by side, in the working tree of commit a7e01b7 with both layouts built from
an empty ``build/`` as above. Together the two runs took up to 45.5 GB, so
``make signoff`` now runs them one after the other unless ``SIGNOFF_JOBS=2``
is given.

::

    SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nbu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        15 of 15 items passed
            cells_moved 0 (at most 0), cells_resized 0 (at most 0), cells_added 18 (at most 24),
            cells_removed 16 (at most 20), nets_rerouted 40 (at most 60)

The record of release 1.0 came out as the one that release 1.0 committed
(sign-off 05): every figure of ``runs/signoff.csv`` under ``nbu`` is the same,
setup +16.4 ps at SS, hold +9.4 ps at FF. That of release 1.1, now under
``nbu_eco1``, is the one recorded before under ``nbu``: setup +7.3 ps, hold
+9.5 ps, power 87.7 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func, func_swoff, shift
     - +16.4 ps, +16.4 ps, +5.47 ns
     - +7.3 ps, +16.4 ps, +5.47 ns
   * - Hold at FF, func, shift
     - +9.4 ps, +10.1 ps
     - +10.3 ps, +9.5 ps
   * - Clock latency, skew, port register skew at SS
     - 379, 48.2, 27.5 ps
     - 379, 48.2, 27.5 ps
   * - IR drop, VDD, VDD_SW, VSS
     - 1.40%, 1.69%, 1.95%
     - 1.40%, 1.69%, 1.95%
   * - Power at SS
     - 87.7 mW
     - 87.7 mW
   * - Synthesized, placed cells
     - 43,298, 54,304
     - 43,202, 54,306

The project's own checks passed on both releases in the same working tree:
on release 1.0 ``check-floorplan``, ``bumps``, the hand-off read-back (52
passed, 2 listed misses), ``scan-shift``, ``xcheck``, ``netlist-bench``,
``region-x``, ``capture-x``, ``capture-proof`` at 0, ``idle-power`` (12.9%)
and ``layout-figures``; on release 1.1 the read-back (53 passed, no listed
miss), ``scan-isolation``, the same netlist and layout checks with
``region-scan``, ``capture-proof`` at 0 and at 1 and ``clamp-hazard``, and
``eco1-bumps``. The fault ``region_clamp_open`` of ``signoff/nbu.toml``,
planted by hand on release 1.0's netlist, still fails ``region-x`` with its
expected message (``port 5 drives an unknown value``).

Clean clone of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 as ECO 1 is commit 913ddef. Everything below ran in one clone of
it, made fresh and left unchanged (``git status`` clean), with ``build/`` a
link to an empty folder.

``make signoff SIGNOFF_JOBS=2`` built both releases in 38 minutes: release
1.0 from the RTL to final DEF 0a12bec9... and GDS 98f0c4dd..., release 1.1
to final DEF d0791c9d... and GDS a97528ec..., all four as released. Every
own check passed on both: the floorplan check, ``bumps`` for both
configurations, the read-back (52 passed with 2 listed misses on 1.0, 53
passed with none on 1.1), ``scan-shift`` (16 of 16), ``xcheck`` (30 of 30),
``netlist-bench`` (12 of 12), ``region-x``, ``capture-x``, ``capture-proof``
(at 0 on 1.0, at 0 and 1 on 1.1), ``idle-power`` (12.9% on both) and
``layout-figures``, and on release 1.1 ``scan-isolation``, ``region-scan``
and ``clamp-hazard``. The two sign-off runs then started side by side:

::

    signoff nbu: SIGNOFF PASS nbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed
    signoff nbu_eco1: Killed

The run of ``nbu_eco1`` was stopped by the kernel for want of memory four
minutes in, while ``region-scan`` and the capture proof at 1 ran by hand on
release 1.0's netlist in the working tree beside the two runs (the machine's
memory in use peaked at 46.5 of 47 GB). That run was not part of the release
procedure and should not have shared the machine. ``make signoff`` stopped
there with exit status 2, before copying the sign-off reports into the
hand-offs.

The release runs then ran in the same clone, side by side, once the
``make signoff`` run of ``nbu`` and the killed one were over, the ECO's
first:

::

    signoff run signoff/nbu_eco1.toml --release
    PASS  frozen       6 of 6 items passed
    PASS  goals        15 of 15 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS nbu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/nbu.toml --release
    PASS  faults       9 of 9 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS nbu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each planted fault was caught with its expected message, among them
``region_clamp_open`` with release 1.0's testbench message (``port 5 drives
an unknown value``) in ``nbu`` and release 1.1's (``clamped output of the
region not 0``) in ``nbu_eco1``, and the ECO's three faults of scan with the
region off (``scan_clamps_open``, ``scan_clamps_open_proof``,
``clamp_consensus_removed``). Their figures are those of sign-off 07. The
ECO's release run took 60 minutes and release 1.0's 68 minutes.

After the release runs, ``make signoff-run-nbu_eco1`` in the same clone ran
the sign-off step of ``make signoff`` that had been killed, alone, and
``make handoff-reports eco1-handoff-reports`` then copied both runs' timing
and IR reports into the two hand-offs:

::

    signoff nbu_eco1: SIGNOFF PASS nbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed

The build stages and own checks of ``make signoff`` were not run again for
it; they had passed in the same clone.
