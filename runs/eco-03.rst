ECO 03: a late word whose beat follows bottom-row group 15
==========================================================

A fault of the writeback was seen in simulation at the ports of
``nbu_top``. When a beat was taken at the edge right after the handshake of
bottom-row group 15, its word reached a parked fetch at edge 5 after its
handshake instead of 4, and a candidate released one edge after that
handshake was squashed instead of answered against the word. Every release
had it. ECO 3 mends it in the RTL (``eco/eco3/rtl.patch``, after ECO 1's and
ECO 2's patches), and releases 1.1 and 2.0 were laid out again and signed off
with the same limits. Release 1.0 keeps the fault. Unless a run is named,
every figure below comes from ``make eco1`` or ``make g1200`` on 8 threads.

The cause and the mend
----------------------

A group 15 beat stays in the writeback's main register for a second cycle
while the old line-store group is saved as the above-left neighbour
(``needs_save``). ``wb_ready`` is registered (``ready_q``) and fell only on
``skid_next_valid``, so it was still high in the save cycle. The beat taken
then waited in the skid register and reached the main register, the decode,
the forwarding buffer and the scoreboard's compare a cycle late.

The patch lowers ``ready_q`` at the edge that loads a group 15 beat into the
main register, from the pins or from the skid register (``save_next``). No
beat is taken in the save cycle, and a CTU's 32 beats still take 33 cycles.
A beat held for the stager's check of its slot (``locked``) still lets the
next beat into the skid register. That lock lasts only while the next CTU is
built, before its banks are loaded, so no fetch or candidate can wait then
for a word behind it. This follows from the build order and was not tested.

The bench
---------

``tests/cases/late_word_tb.sv`` was written from the interface specification
and the fault report, at the ports only, by an author who did not write the
mend. A second pass tightened its ``ready_drop`` check to the sentence that
the interface specification's Writeback section now carries (no beat at edge
1 after group 15's handshake). ``make eco1-mend-bench`` runs it on release
1.1's RTL and on the RTL with ECO 3's patch taken back:

.. code-block:: text

   mend-bench eco3: FIGURE forward_latency_cycles 4
   mend-bench eco3: forward fails before the mend: BENCH FAIL: forward_latency: forward: all ports on entry 32, its beat next after group 15: 8 parked fetches wrong, first port 0 fetch of entry 32: rsp
   mend-bench eco3: verdict fails before the mend: BENCH FAIL: candidate_verdict: verdict: port 3 candidate on entry 42, beat 1 after group 15, release 1 edges after the word: 1 verdicts wrong, first p
   mend-bench eco3: ready fails before the mend: BENCH FAIL: ready_drop: ready: group 15 at position 0: wb_ready low at t+2 and beat b0 taken at edge t+1, expected wb_ready low at t+1 alone and no be
   mend-bench eco3: random,seed=1 fails before the mend: BENCH FAIL: forward_latency: random: trial 5: 1 parked fetches wrong, first port 0 fetch of entry 45: rsp_valid first high at edge 5 after the handsha
   mend-bench eco3: random,seed=2 fails before the mend: BENCH FAIL: forward_latency: random: trial 3: 1 parked fetches wrong, first port 0 fetch of entry 34: rsp_valid first high at edge 5 after the handsha
   mend-bench eco3: PASS

Before the mend the bench prints ``FIGURE forward_latency_cycles 5``. Its
``forward_word`` and ``responses`` checks do not fail before the mend; they
were seen to fail on a copy of the design with one output changed behind a
wrapper (a flipped data bit, a repeated response), which is not kept. The
bench has no ``rsp_ready`` back-pressure and uses CTUs (0,0) and (1,0) only.
It is an extra bench in both sign-off configurations.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1.1 layout 03
     - ECO 3's RTL, the settings of layout 02
     - final setup +4.7 ps, hold +12.0 ps: line-store bank 3's read into
       ``u_group0.bank_port[0]`` (``wd_in[56]``) was the worst path; not kept
   * - grade 17
     - ECO 3's RTL, the grade's settings of grade 16
     - routed repair stopped at -1.9 ps on the same path (``wd_in[58]``)
   * - 1.1 layout 04, grade 18
     - each SRAM clock trim kept in the clock stage only where it raised the
       worse of the macro's input and output setup slacks
     - the grade's tree unchanged, stopped at -1.9 ps; 1.1 final +13.3 ps.
       Withdrawn, see below
   * - 1.1 layout 05, grade 19
     - the same balance in the routed repair instead
       (``macro_trim_balance``, ``eco/eco3/settings.patch``)
     - 1.1: 7 trims out of five macros' clocks, final +24.3 ps ``func``,
       +32.4 ps ``func_swoff``, hold +12.0 ps, 53,496 standard cells, 1,488
       SLVT; DEF 85e235bd, GDS 389cb6be. Grade: 3 trims out, final +1.9 ps
       on ``ctu_valid`` to ``u_apb_regs.clear_start_q``
   * - grade 20
     - the grade's routed setup margin from 3 to 6 ps
     - final +6.1 ps, hold +12.0 ps; the leakage recovery gave nothing back
       at margins 9 to 18 ps (3,692 SLVT kept); 54,527 standard cells;
       DEF 1501e494, GDS 38c0d6e5. Sign-off 12 failed ``clocks``: port
       register skew 52.7 ps at SS against 41.65 ps
   * - grade 21
     - late port registers moved up their own clock branch in the grade's
       last fixes
     - four registers moved; final +6.1 ps, hold +12.0 ps; DEF 22e5e031,
       GDS 29cb2a93. Sign-off 13 failed ``clocks``: clock slew 72.1 ps at TT
   * - grade 22
     - the first delay buffer after the region group's gate taken out
       instead
     - one buffer out; final +6.1 ps, hold +12.0 ps; DEF 449970b2, GDS
       65950543. Sign-off 14: SIGNOFF PASS

The clock stage trims each macro's lead to its earliest launching register
before any repair. On grade 17, line-store bank 3's clock ran through ten
trim buffers (265 ps at SS) and reached the macro at 339 ps, against 191 ps at
the context bank that its read data is written into in the same cycle. On
the routed wires before repair its input paths kept +50.5 ps and its read
-21.1 ps. A balance judged in the clock stage saw -15.2 ps in and -32.3 ps
out, because the repairs on the global routes had not yet gained their 65 ps
on the input paths, and kept every trim. In the routed repair the same rule
takes the last trim out while the worse of the two slacks rises and the
inputs keep the routed hold margin at FF:

.. code-block:: text

   Routed repair: u_linestore.bank\[2\].u_samples.u_macro, 1 trim buffers taken out of its clock, worst setup slack in and out 26.5 ps
   Routed repair: u_linestore.bank\[3\].u_samples.u_macro, 2 trim buffers taken out of its clock, worst setup slack in and out 5.8 ps

Release 1.0's settings leave the balance off.

Sign-off's slack check (``--only slack``) read grade 19 at +0.9 ps setup on
the ``ctu_valid`` path, 1.0 ps under the flow. The grade's inputs end 2 to
3.5 ps under the routed margin after the leakage recovery and hold repair,
and sign-off has read an input path up to 3.1 ps worse than the flow, so the
grade now keeps 6 ps (grade 20: +8.1 ps setup and +9.8 ps hold in the same
check). With that margin the leakage recovery takes its pass back at every
margin that it tries. The LVT and SLVT cells of grade 20 add 0.41 mW of
leakage at SS, over the budget of about 0.35 mW that the specification
derives from the idle limit, and the idle share measures 14.6% against 15%.

Sign-off 12 (``--record``) on grade 20 passed every check but ``clocks``:
four port registers of the region group (``fail_q`` and ``check_q`` of the
banks, ``pending1_q[7]``, ``last_grant_q[0]``) reached their clock up to
52.7 ps after the port registers' mean of 365.2 ps at SS, against 41.65 ps.
They hang behind the three delay buffers that give the group's registers
back the time that its raised gate took. The grade's last fixes now move
each port register beyond the window, less 10 ps for the new wire, to the
net of its own branch below its gate whose arrival is nearest its own and
inside the window, and keep the move where the worst setup slack stays and
hold is met; the hold repair pads what the moves take. ``check_q`` first
stayed, because its move took the worst hold to 11.33 ps, under the routed
margin, before that repair:

.. code-block:: text

   Last fixes: u_region.u_group.bank_port\[1\].u_bank.check_q$_SDFF_PP0_ from clknet_leaf_4_u_region_u_group__0001_ to clknet_0_u_region_u_group__0001_, clock 420.3 to 383.7 ps at SS against a mean of 365.4 ps
   Last fixes: 4 of 4355 port registers moved, mean clock arrival 365.4 ps at SS, window 41.7 ps
   Last fixes: worst setup slack 6.0 ps, worst hold slack 12.0 ps

Two runs stopped at their start because both makes rewrote release 1.0's
stamps through one temporary name; each stamp is now written under a name
of its own.

Own checks
----------

Release 1.1 on layout 05 (``make eco1-signoff-build``, ``make
eco1-mend-bench``): check-floorplan (53.71%), bumps, scan-isolation,
scan-shift 16 of 16, xcheck, netlist-bench, region-x, region-scan, capture-x,
capture-proof at 0 and 1, clamp-hazard, idle power 14.3% (2.117 against
14.817 mW), layout-figures (56.3%, SLVT 2.78%), both mend benches: all pass.
Hand-off read-back: 53 passed, no listed miss.

Release 2.0 on grade 22 (``make g1200-signoff-build``; grade 21 gave the
same results): check-floorplan
(53.70%), bumps, scan-isolation, the netlist checks, region-scan, capture-x,
capture-proof, clamp-hazard, idle power 14.6% (2.329 against 16.003 mW),
layout-figures (56.5%, SLVT 6.77%): all pass. Worst macro input +6.1 ps and
raw clamp term +37.3 ps at SS (``make g1200-paths``). Hand-off read-back: 53
passed (grade 20 gave the same); the setup arcs of ``pwr_sw_iso`` and ``rst_n``, listed as misses on
grade 16, agree with the block, so the grade's list of misses is empty.

Sign-off
--------

Sign-off 11, release 1.1: ``signoff run signoff/nbu_eco1.toml --record``
(``make signoff-run-nbu_eco1``) in the working tree of 3c03cda on layout
05: SIGNOFF PASS, 29 passed. Setup +28.9 ps func (``main_data_q[163]`` of
the writeback to the scoreboard), +35.3 ps func_swoff, +5.48 ns shift; hold
+6.5 ps at FF in shift (``eng5_req_word[5]`` to its intake register) and
+8.9 ps in func; port register skew 43.8 ps against 45.45 ps; IR VDD 1.42%,
VDD_SW 1.64%, VSS 1.96%; power 87.9 mW; synth_cells 43,304; frozen pins,
pin order and outline 0 changes; coverage 100% and 100%; mutants 28 of 30
and 20 of 20. The survivors were ``~writeback_busy`` (listed since release
1.0) and ``main_free`` stuck at 0 in ``save_next``'s skid term, which the
bench's ``lock`` run, added after this sign-off, catches. The grade's
first run beside it was killed for want of memory; sign-off 12 ran alone.

The release run of release 1.1 (``--release``, working tree of 6c98e37)
failed one planted fault's build and passed every other check, 30 in all:
``region_clamp_open`` found no net named ``clamp_n`` in front of the clamp,
because on layout 05 the name survives only inside ``u_iso_control``. The
builder now matches the name at either level.

Sign-off 13, release 2.0: ``signoff run signoff/nbu_g1200.toml --record`` in
the working tree of 2b9b3ed on grade 21: SIGNOFF FAIL, 28 passed, ``clocks``
failed. Port register skew 29.8 ps passes, but the moved registers hang on
the group's trunk net and three of them see a clock slew of 72.1 ps at TT,
against 60 ps (``u_region.u_group.pending1_q[7]`` the worst). Setup +8.1 ps
(the stager's source register to a context bank's write data), +5.50 ns
shift; hold +9.8 ps at FF; IR VDD 1.35%, VDD_SW 1.81%, VSS 2.13%; power
95.7 mW; synth_cells 43,343, 54,528 placed; frozen 0 changes; coverage 100%
and 100%; mutants 29 of 30 and 20 of 20, the survivor ``~writeback_busy``
alone, so the ``lock`` run catches the skid-term mutant. Its figures are in
``runs/signoff.csv``.

Three further versions of the last fixes gave each late register a buffer
of its own beside it, or one buffer for all four, fed from a net higher on
the branch. None closed in the session. Every trial change on a trunk net
drops that net's extracted wires for estimates, so the stage read the next
trials' arrivals up to 60 ps off. One buffer for four registers spread
across the group gave a 371 ps edge, and the stage stopped on its own check
(a moved register 131 ps from the mean). Grade 21 rebuilt from 2b9b3ed to
the same sums.

The registers are late because of the delay buffers after the group's
gate, and a probe on grade 21 with the first of them taken out read the
same worst setup (+6.09 ps) and hold (+12.03 ps) slack. The grade's last
fixes now take the first delay buffer after the gate of a late port
register out, while any register is late, and stop the stage if setup
falls or no delay buffer is left; the hold repair pads afterwards. Grade 22
took one buffer out:

.. code-block:: text

   Last fixes: u_region_u_group_u_clock_gate_u_icg_delay42974 taken out for u_region.u_group.pending1_q\[7\]$_SDFF_PP0_ at +53.3 ps from the port registers' mean, worst setup slack 6.0 ps
   Last fixes: worst setup slack 6.0 ps, worst hold slack 12.0 ps

Sign-off 14, release 2.0: ``signoff run signoff/nbu_g1200.toml --record`` in
the working tree of 8325aa9 on grade 22: SIGNOFF PASS, 29 passed. Setup
+8.1 ps func and func_swoff, +5.49 ns shift; hold +9.4 ps func and +9.8 ps
shift at FF; port register skew 29.9 ps against 41.65 ps; clock slew
30.3 ps at TT; IR VDD 1.35%, VDD_SW 1.79%, VSS 2.13%; power 95.7 mW;
synth_cells 43,343, 54,527 placed; frozen 0 changes; coverage 100% and
100%; mutants 29 of 30 and 20 of 20 (survivor ``~writeback_busy``). Its
figures replace sign-off 13's in ``runs/signoff.csv``.

.. list-table:: The grade's clocks check
   :header-rows: 1

   * - Sign-off
     - Layout
     - Port register skew at SS
     - Clock slew at TT
   * - 12
     - grade 20
     - 52.7 ps (fail)
     - 30.3 ps
   * - 13
     - grade 21
     - 29.8 ps
     - 72.1 ps (fail)
   * - 14
     - grade 22
     - 29.9 ps
     - 30.3 ps

The release run of release 1.1, ``signoff run signoff/nbu_eco1.toml
--release`` in the working tree of 2b9b3ed on layout 05: SIGNOFF PASS, 31
passed, faults 12 of 12, record 23 of 23.

``.ci/run`` in a fresh clone with an empty HOME: on 0f79f6c 19 passed, 0
failed, 1,008 s, the grade's mutants there 29 of 30; on 3207ead 19 passed,
0 failed, 948 s.

Release 1.0 was rebuilt in the working tree of 9ac4c40 (``make gds``, with the trim
balance in the routed repair, which its settings leave off) to its released
sums, DEF 0a12bec9 and GDS 98f0c4dd.

The grade's last fixes, seen to stop
------------------------------------

Both stops of the grade's last fixes (``grades/g1200/last_fixes.tcl``) were
run on bad inputs, each in a copy of the grade's tree from the build of
ded898d, by the router's routed repair stage (``flow/eco.tcl``, 8 threads)
on grade 22's ``route.odb``. In each, the stage ended with an error and a
non-zero exit, and wrote no ``eco.odb``:

* Window: ``skew_margin`` at 40 ps instead of 10 ps, which narrows the window
  to 1.65 ps. The first register outside it has no delay buffer under its
  gate:

  .. code-block:: text

     Error: eco.tcl, 187 last fixes: u_writeback.ready_q$_SDFF_PP0_ lies +10.7 ps from the port registers' mean, with no delay buffer under its gate

* Setup: the end ``u_region.u_group.pending1_q[7]`` given a maximum delay
  that leaves it 1 ps over the worst setup slack (set_max_delay 724.7 ps,
  its slack 115.3 to 7.0 ps). Taking the delay buffer out clocks the
  register earlier:

  .. code-block:: text

     Error: eco.tcl, 187 last fixes: taking u_region_u_group_u_clock_gate_u_icg_delay42974 out leaves setup at -13.8 ps

A third copy with the routed setup margin raised to 100 ps before the loop
(the floor at the worst slack itself) took the same buffer out as grade 22
and passed: that removal leaves the worst setup slack at 6.0 ps.

Endpoint slacks
---------------

``make g1200-slacks`` in a clean clone of ded898d times release 1.1's
layout 05 at 909 ps with its own constraints and at 833 ps with the grade's,
and grade 22 with the grade's, on extracted wires (``func``, setup at SS
over 23,630 ends, hold at FF over 23,614):

.. list-table::
   :header-rows: 1

   * - Setup slack
     - 1.1 at 909 ps
     - 1.1 at 833 ps
     - 2.0 at 833 ps
   * - under 0
     - 0
     - 138
     - 0
   * - 0 to 10 ps
     - 0
     - 185
     - 11
   * - 10 to 25 ps
     - 1
     - 570
     - 155
   * - 25 to 50 ps
     - 14
     - 2,067
     - 776
   * - 50 to 100 ps
     - 1,737
     - 4,349
     - 3,027
   * - 100 to 200 ps
     - 7,561
     - 4,351
     - 7,492
   * - 200 ps and over
     - 14,317
     - 11,970
     - 12,169
   * - worst
     - +24.3 ps
     - -51.7 ps
     - +6.1 ps

Layout 05 at 833 ps misses at 138 ends by up to 51.7 ps, where an earlier
layout of release 1.1 missed at 753 by up to 66.5 ps (run g1200-place-01). The
worst hold at FF is +12.0 ps on all three, the routed repair's margin.

Clean clone of ded898d
----------------------

A clone of ded898d beside the project (``git status`` clean, ``build/`` an
empty link) ran ``make signoff-build`` in 28 minutes, with every final sum
as released: release 1.0 DEF 0a12bec9 and GDS 98f0c4dd, release 1.1 DEF
85e235bd and GDS 389cb6be, release 2.0 DEF 449970b2 and GDS 65950543. Every
own check of the three releases passed; release 1.0's read-back gave 52
passed with its 2 listed misses.

The release run of release 2.0, ``signoff run signoff/nbu_g1200.toml
--release`` in that clone: SIGNOFF PASS, 31 passed (lock, frozen and goals
among them), faults 12 of 12, record 23 of 23, 26 minutes. A first run from
a clone under ``/var/cache`` found no lock beside it, so its lock check was
not applicable (SIGNOFF PASS, 30 passed); the clone was moved beside the
project and the run made again.

The two other steps of ``make signoff`` then ran in the same clone:
``make signoff-runs`` (the sign-off command on the three configurations,
one after the other, 74 minutes) and the hand-off reports of the three
releases.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Record
   * - ``nbu``
     - SIGNOFF PASS, 29 passed
     - +16.4 ps
     - +9.4 ps
     - 23 of 23
   * - ``nbu_eco1``
     - SIGNOFF PASS, 30 passed
     - +28.9 ps
     - +6.5 ps
     - 23 of 23
   * - ``nbu_g1200``
     - SIGNOFF PASS, 30 passed
     - +8.1 ps
     - +9.4 ps
     - 23 of 23

Every figure of the three runs equals its row in ``runs/signoff.csv`` (for
``nbu_eco1`` and ``nbu_g1200`` those of sign-offs 11 and 14) to the digits
that the log prints. ``git status`` in the clone stayed clean.
