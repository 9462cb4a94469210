Lepidolite-NBU design review
============================

The plan of the block was reviewed before design work started, by reviewers
who had no part in it and who worked from the customer's requirements and the
plan alone. They worked concrete cases through the plan step by step
(ordinary traffic cycle by cycle, limits, errors and mode changes), recomputed
its area, pin counts and budgets, and reported only faults that they could
show with a failing case. The plan was fixed for each finding, and no
requirement was eased. A second reading of the fixed plan found six further
cases (R2-1 to R2-6), which were fixed in the same way. A later change to the
architecture is reviewed the same way and added here.

The last column names the testbench run or the check that covers each case.
The testbench runs are described in the specification, section Verification.
The twelve testbench runs (on the RTL and on the placed netlist, the BIST
run included), the protocol models, the floorplan and scan check, the scan
shift simulation and ``check_power_grid`` have been run on the design and
pass (run place-04 and the commit that the README names). The gate-level run
with the region forced unknown passes on the placed netlist and on the
routed one. The whole sign-off run on the routed block (run route-03) passed
hold at the fast corner on the macro pins (DR-15) and the IR run on VDD,
VDD_SW and VSS (DR-16).

The release 1.1 change, in which the clamps follow ``pwr_sw_iso`` in scan
mode, was reviewed once from the requirements and the released project, for
faults in operation, at mode changes and against the budgets. Each finding
was checked against the RTL, constraints and checks of release 1.0, and the
plan of the change was fixed (DR-17 to DR-21). The results are those of
sign-off 06 on commit 9ea6dee and of its ``make signoff``
(``runs/eco-01.rst``).

The plan of release 2.0, the 1.2 GHz grade, was reviewed the same way from
the requirements and the project of release 1.1, and its budgets were
recomputed at 833 ps from the figures measured in releases 1.0 and 1.1
(DR-22 to DR-26). The results of these rows are those of grade 10 and
sign-off 08 (``runs/g1200-place-01.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A late left word went through a separate broadcast register and
       reached its waiting port after 5 cycles, where 4 are allowed.
     - high
     - The forwarding-buffer entry register drives the broadcast directly.
     - late run (at most 4 cycles from the ``wb`` handshake), protocol models
   * - DR-02
     - Left-store entries had no CTU tag, so the build of CTU x+5 copied the
       column of CTU x as final. A writeback between the stager's read and
       its pending mark left a word pending for good.
     - high
     - Entries carry the tag of the CTU that wrote them (its command number
       modulo 8, with at most four CTUs waiting for writeback) and are copied
       only for the CTU to their right. Read, tag check and pending mark are one
       step that a writeback to the slot waits behind. Forwards go to the bank
       of that CTU.
     - workload run (rows of more than six CTUs), stress run with delayed
       commands, protocol models
   * - DR-03
     - The kit's models of the two line-store macros OR new data into the old
       word, so rewrites corrupt the line store and a march write of 0 over 1
       fails in netlist simulation.
     - high
     - The project models all three macro types with plain overwrite.
     - bist run, BIST netlist simulation on all 13 macros, workload run
   * - DR-04
     - In a picture two CTUs wide, the build of CTU (0,1) read its
       above-right row about one CTU time before CTU (1,0) had written it.
     - medium
     - A build waits until CTU (min(x+1, W-1), y-1) has been written back.
     - edges run
   * - DR-05
     - A candidate that arrived after its final waited for a writeback that
       had passed. It blocked the engine's later verdicts and, through the
       shared request channel, its release and every bank swap.
     - medium
     - A candidate on a word that is no longer pending is answered at once
       against the bank, which holds the final word from the moment the late
       write clears the pending bit. A same-cycle arrival has a stated
       outcome.
     - reconcile run, protocol models
   * - DR-06
     - Root clock gates that were off kept the synchronous reset from their
       branches. After isolation the region's valid bits came up random, and a
       core reset left a half-built context in the stager.
     - high
     - Each gate's enable includes its branch's reset. After isolation the
       region stays in reset for 4 cycles with its gates on and the clamps
       closed.
     - gate-level isolation run, resets run (core reset in mid-build, command
       in the first cycle after it)
   * - DR-07
     - A release count freed a bank early when isolation changed the number
       of engines in mid-CTU or an engine released twice. After power-up,
       engines 4 to 7 could not release the bank that held them back.
     - high
     - A participation mask latched at build start and one release bit per
       engine and bank. A second release is ignored and counted. Isolation
       clears bits 4 to 7.
     - region run, misuse run (double release), protocol models
   * - DR-08
     - A fetch of a phase whose bank was still being built passed the pending
       check and returned old or unknown data.
     - high
     - Each bank has a loaded flag, set by the stager's last write. A fetch of
       an unloaded phase waits in the intake register.
     - latency run (fetch of every word in the cycle after the CTU
       handshake), resets run, misuse run
   * - DR-09
     - A candidate on a word that no writeback carries (above words, no left
       neighbor at x = 0, rows below a 1080p picture) was never answered and
       blocked its engine.
     - medium
     - Candidates on words that are not pending are answered at once against
       the bank. Words that are not available get the error kind. A release
       squashes the engine's open candidates of that bank.
     - misuse run, reconcile run
   * - DR-10
     - The clamp enable came only from a clocked synchronizer, so with VDD_SW
       off and the clock not yet running the clamps were open on floating
       inputs.
     - medium
     - The raw ``pwr_sw_iso`` also closes the clamps (narrowed by R2-5), the
       synchronizer resets to 1, and ``scan_mode`` opens them. In release
       1.1 the clamps follow ``pwr_sw_iso`` in scan mode instead (DR-17 to
       DR-21).
     - gate-level isolation run (``clk`` stopped, region unknown), resets run
       (core reset with the region isolated)
   * - DR-11
     - Chains equal within one flip-flop are impossible with chains of their
       own in the region. At depth 3 the region's chains would be 12% longer
       than the rest.
     - low
     - The region gets the chain count that makes the longest chain shortest.
       The longest chain is at most 10% above a sixteenth of all flip-flops.
     - CI floorplan script (scan targets), scan shift simulation
   * - DR-12
     - A BIST start in mid-CTU overwrote the line store with march patterns,
       and with the region off its two macros read as passed.
     - medium
     - A start is refused unless the block is idle, every ready stays low
       during the run, and an isolated macro sets neither result bit.
     - bist run (start in mid-CTU, start with the region isolated)
   * - DR-13
     - The floorplan did not fit. The bank pairs and the line store share one
       band, whose planned widths came to about 292 um in a 258 um core.
     - high
     - Only the facing pairs of 256x128 stay in the band, the 256x64 move
       south beside the left store, and port zones are about 30 um. The band
       comes to about 249 um.
     - CI floorplan script (utilization, macro legality), global-route
       overflow at the first placement
   * - DR-14
     - Queue credits counted only reads, so a verdict could take a slot and a
       late word for a parked fetch was lost under back-pressure.
     - high
     - Every word bound for the queue holds a credit from its commitment:
       issued reads, parked fetches and verdicts. The scoreboard holds a
       verdict until its port has a credit.
     - stress run (random ``rsp_ready``, assertion that the port data
       register is never overwritten)
   * - DR-15
     - A 60 ps SRAM clock lead set at the slow corner shrinks to about 21 ps
       at the fast corner after OCV, short of the 50 ps macro hold.
     - medium
     - The lead is specified at the fast corner, at least 45 ps, and the
       registers that launch into macros are RVT.
     - sign-off hold at the fast corner on the macro pins
   * - DR-16
     - The east VDD strip for the clamps and port buffers had no supply path,
       because the region's upper mesh carried VDD_SW in place of VDD.
     - medium
     - The region's M8/M9 carry VDD, VSS and VDD_SW, and VDD and VSS bumps
       cover the whole block.
     - ``check_power_grid`` on VDD after the floorplan, IR run on VDD
   * - R2-1
     - An engine that runs ahead to the next CTU fetches from a bank that
       still holds the old CTU and takes its context as the new one.
     - high
     - A fetch or candidate is served only when its bank is loaded, the
       engine is in the bank's mask and the engine has not released it.
     - misuse run (fetch of a released phase), protocol models
   * - R2-2
     - A forwarded word and an SRAM word load the same port data register on
       one edge, and one of them is lost.
     - high
     - A port with a parked fetch is granted no read in the cycle in which a
       late word is decoded.
     - late run, stress run (assertion on the port data register), protocol
       models
   * - R2-3
     - A fetch that parks during the broadcast cycle of its word misses the
       compare and is never woken.
     - high
     - A fetch or candidate whose pending check falls in the broadcast cycle
       of its word is held one cycle in the intake register and then reads
       the written bank.
     - late run, protocol models
   * - R2-4
     - Requests for the next CTU wait in the intake register and block the
       requests that the engine needs to finish the current CTU, whose
       writeback then never comes.
     - medium
     - No hardware change, since the block cannot tell what an engine still
       needs. The engine rule is specified: requests for the next CTU only
       after releasing the current bank. The testbench's writeback waits on
       its engines' answers, so a breach would show.
     - protocol models (deadlock), stress run
   * - R2-5
     - The raw isolation input changed the clamps asynchronously while the
       block was running, inside the setup window of always-on registers.
     - medium
     - The clamps follow a ``clk`` register, and the raw input is ORed in only
       while ``rst_n`` is low.
     - gate-level isolation run, region run
   * - R2-6
     - Old left-store tags match again after a reset, or in a small picture
       where a slot is reused, and a stale column is copied as final.
     - high
     - Per-entry valid bits in flip-flops, cleared by reset and, for one
       slot, when the build of the CTU that writes that slot starts.
     - resets run, edges run
   * - DR-17
     - After a pattern set with VDD_SW off, the clamp registers and the
       synchronizers hold pattern data. If ``scan_mode`` falls with ``rst_n``
       high, some clamps open for up to three ``clk`` edges and pass the
       region's floating valid and ready bits into the scoreboard and the CTU
       control. A multiplexer on ``scan_mode`` for the clamp enable can also
       glitch open while ``scan_mode`` changes.
     - high
     - With VDD_SW off, scan mode is left only with ``rst_n`` low and
       ``pwr_sw_iso`` at 1, and ``rst_n`` stays low with ``clk`` running until
       the synchronized reset has set the clamp registers. The clamp gate is
       an AND-OR on the active-low enable in which, while both rules close
       the clamps, every term is held at 0 by an input other than
       ``scan_mode``. It also carries the consensus term on ``scan_mode``.
     - region run of the testbench, whose scan-mode part leaves scan mode by
       this protocol with every clamp output at 0 throughout, and the clamp
       bench around it, which checks each clamp instance at every edge and
       change: both pass. ``make region-scan`` passes on the final netlist,
       and fails on the release 1.0 netlist (1,127 clamp outputs open, 993
       always-on flip-flops unknown at capture). ``make clamp-hazard``
       proves by ternary simulation on the final netlist that all 1,127
       clamp enables stay constant with ``scan_mode`` unknown while both
       sources close the clamps, and while both open them; it fails on the
       release 1.0 netlist (both close: 1,127 enables unknown) and on a copy
       without the consensus term (both open: 1,127 unknown). No simulation
       with cell delays was run
   * - DR-18
     - The release 1.0 capture proof holds ``scan_mode`` at 1, leaves
       ``pwr_sw_iso`` free and requires every clamp enable to be constant.
       With the enables following ``pwr_sw_iso``, it fails on a correct
       netlist.
     - high
     - The proof runs with ``pwr_sw_iso`` held at 0 and again at 1. At 1 it
       also shows that no path runs from any VDD_SW cell to a data, scan or
       clock-gate enable input outside the region.
     - ``make capture-proof`` passes on the final netlist in both states,
       and fails on the release 1.0 netlist with ``pwr_sw_iso`` held at 1
       (2,108 inputs outside the region reached from VDD_SW cells). It takes
       the 11,996 VDD_SW cells from the layout's power netlist, 1,927 of them
       not named after the region, and fails on a copy of that netlist with
       one always-on hold cell moved to VDD_SW
   * - DR-19
     - A spare flip-flop on no chain fails the scan shift and capture checks,
       and a plain flip-flop spare fails the capture proof.
     - medium
     - No spare cells in this ECO. A later spare pass must state how each
       check treats its spares.
     - none in release 1.1, since no spare is added. The ECO added 18
       cells, the 14 of the clamp control and 4 buffers of its repair
   * - DR-20
     - The ``shift`` constraints did not read the crossing constraints, so
       the new arc from ``pwr_sw_iso`` through the clamps was a plain 4 ns
       input path there. Capture, where the arc acts, is timed in no mode. In
       ``func`` the new gate sits on the clamp paths that were once the
       worst.
     - medium
     - ``shift`` bounds ``pwr_sw_iso`` to one ``clk`` period from the port as
       the functional modes do, with its reason. Capture relies on
       ``pwr_sw_iso`` being static through a pattern set. The clamp paths in
       ``func`` are timed at the first placement of the patch.
     - sign-off ``slack`` and ``crossings`` pass in every mode. The clamp
       paths read -1.1 ps at the first placement and +12.6 ps after sizing,
       on placement estimates, and +57.3 ps extracted against +60.3 ps in
       release 1.0
   * - DR-21
     - Spare clusters with tied inputs add short nets all over the core, so
       detailed routing touches the whole block and can take the 6 ps of hold
       left for flat timing.
     - medium
     - No spares in this ECO. Only the nets whose pins changed are rerouted,
       and the hold lost on untouched nets is measured.
     - 40 nets rerouted (36 of the patch, 4 neighbours). Worst hold at FF
       is +10.5 ps before and after in every mode in the flow's timing, and
       no endpoint left under 20 ps of hold lost more than 0.9 ps
   * - DR-22
     - The plan budgeted only the SRAM read among the macro paths. Every
       path from a register to a macro's address, enable and write-data pins
       loses the macro clock lead, measured at 98.6 to 149.8 ps at SS in
       release 1.0 where about 85 ps was planned. At 833 ps that leaves
       833 - 27 - 55 - lead = 601 to 652 ps. The worst such path of release
       1.1, from ``u_ctu_ctrl.loaded_q[1]`` to an SRAM address pin, has
       +16.4 ps and becomes about -60 ps. All four fetch cycles are used, so
       no stage can be added.
     - high
     - The budgets carry the macro input paths with the measured lead. Both
       cures keep four cycles. The loaded and pending checks are evaluated a
       cycle ahead into a registered issue-ready vector per port, or each
       macro gets the lead that its hold needs at FF, with hold cells on the
       few inputs that then need them. An RTL change is a patch under
       ``grades/g1200/`` with its reason taken from the timing report.
     - timing of the macro input pins after the tree and on the routed
       layout, before and after the cure, in the grade's run record. The
       first trees left 62 to 116 ps of hold at the macro inputs, so the
       lead target was cut from 50 to 20 ps with no RTL change, and the worst
       macro input has +7.7 ps at SS in the flow. The request latency is 4
       cycles in the locked testbench
   * - DR-23
     - The asynchronous bound of ``rst_n`` and ``pwr_sw_iso`` through the
       clamp gates to the engine 4 to 7 outputs is one period less the output
       budget. It is 545 ps in release 1.1, met by 7.3 ps, and 499 ps at
       833 ps, which the wiring of release 1.1 would miss by about 39 ps. No
       register can be added to a term that must act before any clock runs.
     - high
     - The first placement is expected to fail, and the cure is physical. The
       raw term gets a buffer tree of its own, and the clamp gates of each
       engine's outputs are placed in the east strip close to their pins.
       The bound stays one period unless the specification and the
       integration notes give the reason for another.
     - sign-off ``slack`` in ``func`` and ``func_swoff`` on the engine 4 to 7
       outputs, and the path in the run record of the grade. Synthesis at
       833 ps built the term faster, and it met by +57.5 ps in the flow
       without a tree of its own, so none was built
   * - DR-24
     - The plan's share of about 20% SLVT does not fit the 15% idle limit. At
       SS and 100 C an SLVT cell leaks about 44 times its RVT twin (an AO21x1
       35.1 against 0.80 nW). Idle and full-load power both scale with the
       clock, so the idle share stays near the 12.9% of release 1.1 and only
       about 0.4 mW of added leakage fits. 20% of the 54,306 placed cells of
       release 1.1 is about 10,900 SLVT cells, which add about 0.37 mW at the
       figures of the AO21x1 alone, before any larger cell or any LVT cell.
       The plan's assumption that idle power grows more slowly than full load
       with the clock does not hold.
     - medium
     - A leakage budget of about 0.35 mW at SS for what LVT and SLVT cells
       add over RVT replaces the 20% count. LVT comes first and SLVT last,
       and the idle share is measured after each repair that adds SLVT. The
       SLVT limit stays at 28% of instances.
     - ``make idle-power`` and ``make layout-figures`` on the layout of the
       grade, and the leakage by Vt in its run record. The first routed
       layout added 0.60 mW with 6,529 SLVT cells. With the 20 ps lead and
       leakage recovery in the routed repair, LVT and SLVT add 0.18 mW
       (1,429 SLVT, 2.6%), and the idle share is 12.5%
   * - DR-25
     - A spare flip-flop fails the scan shift and capture checks when it is
       on no chain, and the capture proof when it has no scan input, as
       DR-19 found for release 1.1.
     - medium
     - The spare groups hold gates only (NAND2, NOR2, inverter, AO21, OA21
       and buffer, with a tie cell). A fix that needs a new register is a
       new layout (see the specification, section Release 2.0, the 1.2 GHz
       grade).
     - the own checks of the grade, ``scan-shift`` and ``capture-proof``
       among them, run with the spares in, and the count and kinds of the
       spares in its run record. All pass with 129 groups, 903 cells
   * - DR-26
     - The sign-off command reads ``cells`` as the planned size and lets
       synthesis reach 1.5 times it, so the locked 96,000 allows 144,000
       cells.
     - low
     - No change. The locked figure stays at twice the planned 48,000,
       because synthesis settings alone move the count by half, and the
       README records the instance count against the planned 48,000.
     - ``synth_cells`` in the sign-off record of the grade (43,288),
       compared with the planned 48,000 in the README. The record has no
       ``logic_cells`` figure, and the size check notes 43,095 cells

The review recomputed these budgets and found them sound: the SRAM read to
the port register (about 450 ps against 882 ps), the port budgets, 1,116
engine pins on one 172 um edge, about 46,000 instances at a queue depth of 2
with about 3,300 for each step of depth, idle power near 7 to 11% of full
load, and leakage at SS, 100 C with 28% SLVT. The static IR drop could not be
settled from the plan. The bumps are few for the block's current, so each
bump feeds the mesh at several points under its pad. The IR run on the
routed block read 1.41% on VDD, 1.69% on VDD_SW and 1.95% on VSS at the
workload's power, against 2.4% (run route-03). Idle power came out at 12.8%
of full load, above the review's 7 to 11% and within the 15% limit.
