Planted faults in the own checks
================================

Each of the project's own checks but ``capture-x`` now has a ``[[fault]]``
entry in the sign-off configuration, planted only in a release run. The
entry's build writes a damaged copy of a built file over that file in the
copy of the project that the sign-off command makes, and its command runs the
check's make target on it. The same command must pass on a clean copy and, on
the damaged one, fail and print the entry's message.

Most damages are the ones that the specification (section Verification) and
the record of the netlist checks on placement 04 name. ``netlist-bench`` gets
a stuck read bit of one line-store macro instead of the cut ``wb_ready``, so
that its BIST run reports a miscompare. ``check-floorplan`` and ``bumps``,
for which no damage was named, get a grown floorplan and a moved strap.

The entries were tried on the build of run route-03 (its floorplan DEF,
placed database, final netlist, final DEF and SPEF) at commit 8aa7ff4, with
4 threads. Each command was first run by hand, with the damaged copy in a
folder of its own. Then each entry was run as written, build and command, in
throw-away copies made as the sign-off command makes them for a project of
over 3 GB. Their build folder is a real one, with the layout's and the
synthesis's built files of up to 1 MB and those that the entry's ``needs``
names. The times below are from those copies.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Message
     - Clean copy
     - Damaged copy
   * - ``check-floorplan``
     - a fifth more standard cells in the floorplan DEF (8,660 added)
     - ``FAIL utilization``
     - passes, 53.70%, 1 s
     - fails, 56.82%, 1 s after a 1 s build
   * - ``scan-shift``
     - chain 5 cut in front of its flop 100 (``SI`` tied low)
     - ``scan-shift: chain 5 failed``
     - 16 of 16 chains pass, 5 s
     - 15 of 16 pass, 519 flops on no chain, 4 s after a 2 s build
   * - ``xcheck``
     - reset term of ``u_mbist.running_q`` tied to its value out of reset
     - ``xcheck: wb_ready failed``
     - 30 of 30 pass, 2 s
     - 20 of 30 pass, 2 s after a 2 s build
   * - ``region-x``
     - clamp enable of ``eng5_req_ready`` tied open
     - ``port 5 drives an unknown value``
     - passes, 121 s
     - fails at cycle 6 of the region run, 4 s after a 2 s build
   * - ``capture-proof``
     - scan-mode gating of ``u_leftstore.u_column`` removed by the proof's
       own damage step (567 inputs on 449 cells)
     - ``reached from SRAM read data``
     - passes, 23 s
     - 97 endpoints reached, 24 s after a 10 s build
   * - ``netlist-bench``
     - ``rd_out[7]`` of ``u_linestore.bank[2].u_samples.u_macro`` held at 0
       at its 3 loads
     - ``run bist: BIST_PASS read 0x00001ffb``
     - 12 of 12 runs pass, 43 s
     - 1 of 12 pass, 29 s after a 3 s build
   * - ``idle-power``
     - enables of the 14 root clock gates tied high through a new tie cell
     - ``idle-power: failed: idle power is``
     - 12.8% of full load, 126 s
     - 48.2% of full load, 121 s after an 8 s build
   * - ``layout-figures``
     - every other RVT cell of the final DEF swapped to SLVT (23,324 cells)
     - ``layout-figures: failed: SLVT share``
     - 0.00% SLVT, 2 s
     - 40.09% SLVT, 2 s after a 4 s build
   * - ``bumps``
     - the first VDD strap on M9 moved 1 um east in the floorplan DEF
     - ``bumps: FAIL``
     - passes, 1 s
     - fails, 1 s after a build under 1 s

Some lines from the damaged copies:

.. code-block:: text

   FAIL utilization: 56.82% at the floorplan (60355 instances, 24503.6 um2 over a 254.3 x 169.6 um core), target 53 +- 2
   scan-shift: chain 5 failed: scan_out[5] is not reached from u_scoreboard.engine_queue[3].cand_q[1][56]$_DFFE_PP_; 145 wrong and 418 unknown bits at scan_out[5]
   xcheck: wb_ready failed, unknown in 200 cycles
   ERROR at 5454, cycle 6, run region: port 5 drives an unknown value
   capture-proof: failed: 97 scan flop or clock gate inputs reached from SRAM read data, see build/faults/capture_proof/capture_proof/paths_held.rpt
   ERROR at 2533271, cycle 2786, run bist: BIST_PASS read 0x00001ffb, expected 0x00001fff
   idle-power: idle 7.165 mW, full load 14.851 mW, ratio 48.2%, limit 15%
   layout-figures: failed: SLVT share 40.09% is over 28%
   bumps: FAIL, the feed points in signoff/nbu.toml differ from the floorplan's

The damage is written in place because the sign-off command runs each
command once more on a clean copy, where a damaged file under a new name
would be missing. The damage scripts refuse to overwrite a file that lies
behind a link, so that a run by hand in the working tree never damages the
build cache. The longest entries are ``idle-power`` and ``region-x``, which
take as long as the checks themselves.

``make check-floorplan`` and ``make bumps`` depend on the placement and
floorplan databases. The stamps of run route-03 predate the current flow
settings, so make would lay the block out again before either check. Their
commands give make ``-o`` for those databases. A target that reads
``CHECK_DB`` and ``CHECK_FLOORPLAN_DEF`` without depending on the layout
stages would make that unnecessary.

Route 13
--------

Before the release run, all nine entries were tried again by hand on route
13's build: a throw-away script copied the project and its build for each
entry, ran the entry's ``build`` and then its ``command``, and looked for
``says`` in the output. Each command exited with an error and printed its
text: 9 of 9 caught. The release run plants them itself (``runs/route-11.rst``,
Release run).

Not covered or not run:

* The sign-off run of the faults before the release run. ``--only faults``
  can't be combined with ``--release``, and without ``--release`` these
  entries are not planted.
* The scan part of ``check-floorplan``. It reads the placed database, which
  only the router can edit, so its fault damages the utilization alone.
* The damaged DEF of ``idle-power`` is read with the clean SPEF, and the
  timer warns 46 times in each power step about the 14 enable pins that left
  their nets. Only the parasitics of those nets are affected.
* ``capture-x`` has no entry. It is a second check of the rule that
  ``capture-proof`` proves, and it took about 10 minutes on the final netlist
  of run route-03.
