Routes 11 to 13: every mode in the routed repair, measured margins, release 1.0
================================================================================

These runs take the rest of ``runs/correlation-01.rst`` into the flow: the
inputs of a gate that share a net are timed one by one (tools/pnr_options.tcl),
the routed repair and the final stage time ``func``, ``func_swoff`` and
``shift`` at both corners in one session on the extracted wires, and the
routed repair works to the end-by-end margins that the comparison measured
(setup 3.0 ps, hold 5.9 ps, slew 3.2%, load 4.6%). Each route is ``make
final`` of the committed flow on 8 threads from the same synthesized
netlist; between layouts the sign-off command ran with ``--only``.

Route 11
--------

Commit 1001371. The placement, the tree and the global and detailed routes
are those of the new options, and the routed repair found shift hold at
-4.9 ps at FF, which the func-only stage of route 10 could not see, and padded
41 ends. The final stage read setup +9.7 ps at SS and hold +6.2 ps at FF. The
sign-off command's slack, electrical and crossings checks passed
(``--only slack,electrical,clocks,crossings``; the clocks check was stopped
after 80 minutes, with two other runs sharing the cores):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
   * - func
     - +21.8 ps
     - +3.7 ps
   * - func_swoff
     - +155.1 ps
     - +3.7 ps
   * - shift
     - +5,479 ps
     - +3.7 ps

Sign-off's worst hold, +3.7 ps, is a scan hop from
``engine[3].u_port.data_compare_q`` to
``engine[1].u_port.queue_word_q[0][177]``'s SI pin, which the flow read at
+7.9 ps: the capture clock's last buffer is 2.6 ps slower in sign-off. That
is within the 5.9 ps spread, so the margin did its job, but it leaves less
than the 4 to 6 ps that flat timing at the chip level can lose.

Reading the session's modes back showed that the first ``set_mode`` of a
session takes over the default mode with its two scenes and drops the
constraints read into it (the router's help for ``set_mode``). With
``func_swoff`` named first, ``func`` was a mode with no scene, so the stage
had timed ``func_swoff`` twice and never ``func``, and the scan controls had
been freed in a mode that timed nothing. Commit 08bfc72 names ``func`` first
and stops the stage unless the modes are ``func`` and the others.

Route 12
--------

Commit 08bfc72, with the routed hold margin raised to 11.9 ps: the 5.9 ps
spread and 6 ps for flat timing. The routed repair added 262 hold cells with
no router marker; the final stage read +9.7 ps setup and +12.0 ps hold in
every mode. Sign-off (``--only slack,electrical``): both pass, setup +21.8 ps
at SS in func, hold +10.3 ps at FF in every mode.

The hand-off read-back then failed three ways:

* Hold read 6.19 ps in the read-back's sessions against 12.0 ps in the final
  stage, on ``wb_data[54]`` into ``u_writeback.main_data_q[54]``: the
  read-back took the timer's default, which times a gate's inputs on one net
  as switching together, and the flow now times them one by one. The
  sign-off command read +10.3 ps, so one by one is the closer of the two.
  The hand-off sessions (Liberty models, SDC, read-back) now take the
  router's options too.
* Shift setup read 3.4 ps more in the read-back's session of the mode alone:
  in the final stage's session the shift scenes took their constraints
  before their parasitics, so the budgets counted from another register.
  Each mode's scenes now take the parasitics first (commit 59d2c6b).
* The setup arc of ``rst_n`` at SS reads 0.61 ps over the block's own check,
  over the 0.5 ps tolerance. The path runs from the port through the clamp
  enables into the scoreboard. The output load was ruled out by timing the
  block with and without it (no change). The model is written with the
  port's 909 ps bound in its constraints, which the check leaves out; a
  model of route 13 written without the bound gives the same 491.14 ps, so
  the bound is not the cause either. The cause is not found, and the verdict
  stays as a listed miss (``flow/handoff_misses.txt``).

Route 13, the release layout
----------------------------

Commit 59d2c6b. The routed repair found hold at -1.2 ps (shift, FF) and
added 184 hold cells, no router marker; the final stage reads setup +9.7 ps
at SS and hold +10.5 ps at FF in every mode, and the read-back equals it to
0.00 ps in all nine mode and corner sessions.

.. list-table::
   :header-rows: 1

   * - Route
     - Commit
     - Hold cells
     - Flow, final setup / hold (ps)
     - Sign-off setup SS / hold FF (ps)
     - Outcome
   * - 10
     - 74f2474
     - 1,304
     - +3.9 / +3.7 (func only)
     - +6.5 / +3.1 (shift)
     - sign-off 04
   * - 11
     - 1001371
     - 1,219
     - +9.7 / +6.2 (func_swoff in place of func)
     - +21.8 / +3.7
     - mode bug found
   * - 12
     - 08bfc72
     - 1,440
     - +9.7 / +12.0
     - +21.8 / +10.3
     - read-back failed
   * - 13
     - 59d2c6b
     - 1,362
     - +9.7 / +10.5
     - +16.4 / +9.4
     - release layout

Sign-off 05
-----------

In the working tree at commit 59d2c6b (documents aside), ``make signoff
SIGNOFF_ARGS=--record`` rebuilt the layout from the tree stage on (the stamps
of the earlier stages were unchanged), read the hand-off views back (52
passed, 2 listed misses), passed every own check, ran the whole sign-off
command with ``--record`` (55 minutes) and copied its reports into the
hand-off::

    PASS  slack        54 of 54 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  ir           3 of 3 items passed, 1450 s
    PASS  clocks       21 of 21 items passed, 3321 s
    N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 04 (route 10)
     - Sign-off 05 (route 13)
   * - setup, SS, func and func_swoff
     - +6.5 ps
     - +16.4 ps (``u_ctu_ctrl.loaded_q[1]`` to an SRAM address pin, an
       estimate)
   * - setup, SS, shift
     - +5.48 ns
     - +5.47 ns
   * - hold, FF, func and func_swoff
     - +3.7 ps (a scan hop)
     - +9.4 ps (``eng2_req_cand[58]`` into its intake register)
   * - hold, FF, shift
     - +3.1 ps (``apb_penable``)
     - +10.1 ps (``eng2_req_cand[58]``)
   * - hold, FF, register to register
     - +3.7 ps
     - at least +9.9 ps (the five worst ``clk`` paths are port inputs)
   * - clock latency at SS, skew, port register skew
     - 378 ps, 50.1 ps, 29.1 ps
     - 379 ps, 48.2 ps, 27.5 ps (limit 45.5)
   * - power at SS (macros)
     - 87.7 mW (73.0)
     - 87.7 mW (73.0)
   * - static IR drop, VDD, VDD_SW, VSS
     - 1.38%, 1.69%, 1.95%
     - 1.40%, 1.69%, 1.95% (limit 2.4%)
   * - router, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed standard cells, hold cells
     - 53,868, 1,304
     - 54,304, 1,362
   * - utilization, SLVT
     - 56.4%, 0%
     - 56.5%, 0%
   * - wire length
     - 847,917 um
     - 842,898 um

The own checks in the same run: scan shift 16 of 16, reset X check 30 of 30,
netlist bench 12 of 12 with BIST on all 13 macros, region forced unknown,
capture check (64 captures, no unknown) and capture proof (0 endpoints
reached), idle power 12.9% (1.88 against 14.56 mW at SS), SLVT 0% and
utilization 56.5%, floorplan and bump checks.

Release run
-----------

Release 1.0 is commit cfb33a7, which adds sign-off 05's record to the
layout of commit 59d2c6b. Everything below ran in one clone of it, made
fresh and left unchanged (``git status`` clean), with ``build/`` a link to
an empty folder.

``make signoff`` rebuilt every result from the committed files: the same
DEF and GDS as the working build of sign-off 05 (checksums 0a12bec9... and
98f0c4dd...), the hand-off views and their read-back (52 passed, 2 listed
misses), every own check, and the sign-off command, which compared the
record::

    PASS  exceptions   3 of 3 items passed, 4382 s
    PASS  clocks       21 of 21 items passed, 4383 s
    PASS  constrained  26 of 26 items passed, 4384 s
    PASS  sdc          30 of 30 items passed, 4394 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first release run (``signoff run signoff/nbu.toml --release``) was
started beside that sign-off run, to save time, and shared the cores with it
and, for its last quarter hour, with a CI run. It failed, and not on the
design: its timing audits of func and shift at SS had not finished after the
command's 60-minute time-out (patience 3), so clocks, sdc, constrained and
exceptions ended in an error, and record failed on the four figures that
those checks give. Every other check passed, and the nine planted faults
were all caught, the first time that the command itself planted them::

    PASS  faults       9 of 9 items passed, 405 s
    ERROR clocks       0 of 1 items passed, 4575 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL nbu (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels

With the cores to itself, the clocks check ended 58 and 55 minutes into
sign-offs 04 and 05, close to that time-out. The second release run ran alone in the same clone, after ``make
signoff`` had ended::

    PASS  slack        54 of 54 items passed, 877 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  ir           3 of 3 items passed, 1875 s
    PASS  clocks       21 of 21 items passed, 4275 s
    PASS  faults       9 of 9 items passed, 456 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nbu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run passed with nothing open, so release 1.0 is signed off.

After the release commit, ``signoff/nbu.toml`` gives every tool five times
its time-out (commit 9c149a9), so that a run beside another does not stop on
the audit.

