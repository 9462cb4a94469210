# Lepidolite-NBU

Lepidolite-NBU is the CTU neighbor prefetch and reconstruction writeback unit
of a real-time HEVC/VVC encoder core. For each 64x64 CTU of a 10-bit 4:2:0
picture up to 3840 samples wide, it builds the above, above-right and left
neighbor context into ping-pong banks, serves it to eight mode-decision
engines, forwards late left-neighbor words to engines that wait for them,
reconciles the engines' speculative candidates, and writes the final
reconstruction back into its line stores. It is one flat ASAP7 block at
1.1 GHz (909 ps) with 13 SRAM macros and a switched power region (VDD_SW)
that serves engines 4 to 7.

![Floorplan](doc/images/floorplan.png)

*Release 1.1, the release 1.0 layout (route 13) with the clamp control
patched in (commit ea26eae): the 13 SRAM macros (blue), the switched region's
fence (orange hatch) and its VDD_SW straps on M9 (green) among the VDD and VSS
straps, and the signal pins (red) on all four edges, 260.82 x 173.88 um. Drawn
by `make floorplan-picture`.*

![Routed layout](doc/images/routed.png)

*Release 1.1 (commit ea26eae): signals on M2 to M7, the switched region on
the east side. Drawn by `make routed-picture`.*

## Status

Release 1.1 holds isolation in scan mode: the clamps follow `pwr_sw_iso`
there, so the block can be scan tested with `VDD_SW` off. It is an ECO on
the routed layout of release 1.0, which `make` rebuilds from its commit
cfb33a7 and checks against the released DEF before the patch stage changes
the ten clamp-control gates (`runs/eco-01.rst`). The patched layout of
commit ea26eae is signed off: `make signoff SIGNOFF_ARGS=--record` in a
clone of that commit built it, read the hand-off views back, passed the
project's own checks and ran the sign-off command in full with `--record`
(sign-off 06): SIGNOFF PASS, 29 checks passed and 5 not applicable.
Release 1.1 is commit 4b7eea1, which adds two checks to that layout's
sign-off and changes no design file: from a clean clone of it, `make
signoff` gave SIGNOFF PASS with the record compared, and the release run,
`signoff run signoff/nbu.toml --release`, gave SIGNOFF PASS with 31 checks
passed and all 12 planted faults caught. Release 1.1 is signed off (section
Release 1.1).

The RTL is frozen but for this ECO, and the outline is fixed at 254.34 x
169.56 um of core (die 260.82 x 173.88 um, 45,351 um2), which the locked
limits hold as a goal on the die area. Figures come from the runs named, on
the commit given; `runs/` has the records (`runs/eco-01.rst` for the patch
and sign-off 06, `runs/route-11.rst` for release 1.0).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off 06, ea26eae | closed |
| Release sign-off | SIGNOFF PASS with `--release`, from a clean clone | SIGNOFF PASS: 31 passed, `faults` 12 of 12, record 23 of 23; `make signoff` in the same clone SIGNOFF PASS | release run, clean clone of 4b7eea1 | closed |
| The 1.1 layout is the 1.0 layout with the patch | `[frozen]` passes from the 1.0 DEF | passes; 18 cells added, 16 removed, 0 moved, 40 nets rerouted; 1.0 DEF rebuilt with its released checksum | sign-off 06 `frozen`, ea26eae | closed |
| Clamps hold in scan mode, RTL | clamp outputs checked for both values of `pwr_sw_iso`, and the exit from scan mode with `VDD_SW` off | the region run of the testbench passes, and the clamp bench around it passes with 24,296 clamp checks with `VDD_SW` off and 330 in scan mode; forced stuck nets of the clamp control caught 16 of 16 by the clamp bench, 13 of 16 by the twelve runs | sign-off 06 `bench`, `make scan-isolation`, ea26eae | closed |
| Region-off scan at gate level | passes on 1.1, fails on 1.0 | passes on the final netlist with the 11,996 `VDD_SW` cells of the power netlist forced off; on the 1.0 netlist 1,127 clamp outputs open and 993 always-on flops unknown at capture (cells by name) | `make region-scan` in `make signoff` of the clean clone of 4b7eea1; 1.0 by hand on ea26eae | closed |
| Capture proof, `pwr_sw_iso` held at 0 and at 1 | both pass on 1.1, held at 1 fails on 1.0 | both pass, with the region's cells from the power netlist; on 1.0, 2,108 inputs outside the region reached from `VDD_SW` cells (cells by name) | `make capture-proof` in `make signoff` of the clean clone of 4b7eea1; 1.0 by hand on ea26eae | closed |
| Clamp enables hold while `scan_mode` changes (DR-17) | constant with `scan_mode` unknown while both sources close the clamps and while both open them | all 1,127 enables constant in both states; on the 1.0 netlist unknown while both close, on a copy without the consensus term unknown while both open | `make clamp-hazard` in `make signoff` of the clean clone of 4b7eea1, and by hand on the copies (`runs/eco-01.rst`, section Clamp hazard proof) | closed (ternary simulation; no run with cell delays) |
| Testbench on the RTL | every run passes | 12 of 12 runs and the stuck-cell bench | sign-off 06 `bench`, ea26eae | closed |
| Testbench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 | sign-off 06 `gatesim`, ea26eae | closed |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines and branches with the stuck-cell bench (99.0% and 99.0% by the testbench alone), 29 of 30 and 20 of 20 mutants (27 of 30 by the testbench alone) | sign-off 06 `coverage`, `mutants`, ea26eae | closed, one survivor listed in `doc/spec.rst` |
| Context words per 1,000 cycles, eight ports streaming | at least 950 | 985 | bench `workload`, ea26eae | closed |
| Group 0 words per 1,000 cycles, region isolated | at least 950 | 984 | bench `region`, ea26eae | closed |
| Request to data, no contention | at most 4 cycles | 4 | bench `latency`, ea26eae | closed |
| Writeback to waiting port | at most 4 cycles | 4 | bench `late`, ea26eae | closed |
| Setup at 1.1 GHz, SS, 5% OCV, all three modes | slack not negative | +7.3 ps (func, the asynchronous bound of `rst_n` through the clamp enable to `eng7_rsp_data[39]`), +16.4 ps (func_swoff, and func register to register, on an SRAM address path), +5.47 ns (shift) | sign-off 06, ea26eae | closed (register paths worst on an SRAM address path, an estimate) |
| Hold, FF, all three modes | slack not negative | +10.3 ps (func, func_swoff, a scan hop), +9.5 ps (shift, on an engine input) | sign-off 06, ea26eae | closed, with 6 ps left for flat timing at the chip level |
| Clamp paths to the engine 4 to 7 pins, func setup at SS | timed at the patch's first placement | +14.2 ps on the 1.0 placement, -1.1 ps at the first placement, +12.6 ps after sizing (estimates); +57.3 ps extracted, +60.3 ps in 1.0 | `make final patch-slacks`, ea26eae | closed |
| Port budgets (engine 364, CTU 409, reconstruction 455 ps, APB 4 ns) | met with the registers' mean arrival | met; clock latency 379 ps at SS, skew 48.2 ps, port register skew 27.5 ps, as in release 1.0 | sign-off 06, ea26eae | closed |
| Hold cells | fixed at their cause, or three attempts recorded | 1,362 (184 of them for the flat-timing margin), against 5,767 on route 03 (`runs/hold-01.rst`); the patch adds none | route 13, 59d2c6b | closed with the limits recorded (851 on port inputs, 505 on scan hops) |
| Flow timing against sign-off | compared, margins from the measured spread | compared on route 03 (`runs/correlation-01.rst`); all modes timed in the routed repair; margins setup 3.0 ps, hold 5.9 + 6 ps, slew 3.2%, load 4.6% | route 13, 59d2c6b | closed |
| Static IR drop, VDD and VDD_SW | at most 3% at 1.25 times peak power (2.4% at the workload's) | VDD 1.40%, VDD_SW 1.69%, VSS 1.95% | sign-off 06, ea26eae | closed, estimate (SRAM power from the table) |
| Power at SS, workload run | recorded | 87.7 mW | sign-off 06, ea26eae | recorded, estimate |
| Idle standard-cell power | at most 15% of full load | 12.9% (1.88 against 14.56 mW at SS) | `make idle-power` in sign-off 06's `make signoff`, ea26eae | closed |
| SLVT share | at most 28% of instances | 0% | `make layout-figures`, ea26eae | closed |
| Instances | about 48,000 | 43,202 synthesized, 54,306 placed cells (no taps or fillers), by kind in `doc/spec.rst` | sign-off 06, ea26eae | recorded |
| Outline and utilization | 1.5:1 at 53%, fixed at RTL freeze | 254.34 x 169.56 um core, 53.7% at the floorplan, 56.5% routed; die area 45,351 um2 (locked goal) | floorplan check, sign-off 06, ea26eae | closed |
| Scan chains | 16, none crossing the region, balanced | 5 region chains of 565, 11 of 619 to 620, limit 662 | floorplan check, ea26eae | closed |
| Scan shift through every chain | every chain shifts | 16 of 16, final netlist | `make scan-shift`, ea26eae | closed |
| No control output unknown after reset | none | 30 of 30 checks pass, final netlist | `make xcheck`, ea26eae | closed |
| No SRAM output or clamp puts an unknown into a scan flop | none | proved with `pwr_sw_iso` held at 0 and at 1; none unknown over 64 random captures | `make capture-proof`, `make capture-x`, ea26eae | closed |
| Region forced unknown at gate level, clamps at 0 | every clamped output at 0, engines 0 to 3 at full rate | passes on the final netlist, with the nets of the 11,996 `VDD_SW` cells of the power netlist forced unknown | `make region-x` in `make signoff` of the clean clone of 4b7eea1 | closed |
| Memory BIST in netlist simulation | passes on all 13 macros | passes on the final netlist | `make netlist-bench`, run `bist`, ea26eae | closed |
| DRC, LVS, routing | no violation | 0 router markers, 0 DRC beyond stock markers, LVS clean | sign-off 06, ea26eae | closed |
| Equivalence of the netlist with the RTL | proved | proved with `scan_mode` free and `scan_en` held at 0, so the clamp change is compared | sign-off 06 `equiv`, `rtl`, ea26eae | closed |
| Hand-off views | read back in fresh sessions | 53 passed, no listed miss: the `rst_n` setup arc now reads within 0.03 ps | `make handoff-check` in sign-off 06's `make signoff`, ea26eae | closed |

The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate, and so are power and IR
drop, which take the SRAM power from the specification's table.

## Release 1.1

Release 1.1 is commit 4b7eea1. It adds to the layout of sign-off 06
(ea26eae) the fault entry that expects the region check's new message, the
clamp hazard proof (`make clamp-hazard`) with a planted fault, and the
region checks' and capture proof's reading of the power netlist; no RTL,
constraint or layout script of the patched block changed. Everything below
ran in one clone of it, made fresh and left unchanged (`git status` clean),
with `build/` a link to an empty folder. `make signoff` rebuilt release 1.0
from its commit (DEF sum 0a12bec9..., equal to the released one), patched
it, and reached the same DEF and GDS as sign-off 06 (checksums d0791c9d...
and a97528ec...); the hand-off read-back passed 53 checks with no listed
miss, and every own check passed. Its own sign-off run gave SIGNOFF PASS, 30
checks passed with the record compared (23 of 23). The release run,
`signoff run signoff/nbu.toml --release`, started beside it once the
read-back was done, gave SIGNOFF PASS: 31 checks passed, all 12 planted
faults caught with their expected messages, the record compared (23 of 23),
setup +7.3 ps and hold +9.5 ps in its figures (`runs/eco-01.rst`, section
Second release run).

The release run before it, on a clean clone of 907eedc, gave SIGNOFF FAIL:
the fault `region_clamp_open` was caught, since `make region-x` failed on
the damaged netlist, but with the message of the testbench's new clamp
check in place of the one its entry expected. The entry was updated for the
run above.

Open:

- The `rst_n` arc of release 1.0's Liberty view read 0.62 ps over the
  block's own check at 0 ps slew; its cause was not found. The patch changed
  the `rst_n` cone (the port's delay cell now drives a buffer and the shared
  clamp gate), and on 1.1 the arc reads within 0.03 ps, so the row is no
  longer listed. Output load and the port's bound had been ruled out in 1.0.

Known weaknesses:

- The clamp gate's freedom from hazards as `scan_mode` changes is proved by
  ternary simulation (`make clamp-hazard`), which assumes that each library
  cell holds its output while one input moves and another controls it; no
  simulation with cell delays was run.
- `region-x`, `region-scan` and the capture proof now take the `VDD_SW`
  cells from the layout's power netlist: 11,996 cells, 1,927 of them
  buffers, hold cells and tree leaves inside the fence not named after the
  region. Up to sign-off 06 they took them by name (`u_region`), and only a
  one-off read of `final_pg.v` covered the others. On a copy of the power
  netlist with one always-on hold cell moved to `VDD_SW`, the capture proof
  fails, but `region-scan`, a simulation of four captures, passes, because
  the flop behind that cell kept its clock gate closed
  (`runs/eco-01.rst`, section Region cells from the power netlist).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
  and on the specification's SRAM powers, so they are estimates.
- `capture-x` and the netlist checks use random or directed patterns; the
  capture rule itself is proved by `capture-proof`.
- One mutant survives as a listed testbench miss (`~writeback_busy` stuck at
  1 in the idle term), with the reason no test can see it (`doc/spec.rst`).
- 1,362 hold cells remain, mostly on port inputs and scan hops between clock
  leaves (`runs/hold-01.rst`); 184 of them buy the 6 ps left for flat timing.
- Sign-off's worst hold at FF moved between release 1.0 and 1.1 (func +9.4
  to +10.3 ps, shift +10.1 to +9.5 ps) on paths that do not pass the patch.
  The paths are unchanged; the port budgets count from another register,
  because a rerouted net now runs beside one clock net and moved the mean
  clock arrival by 0.004 ps, and the registers nearest the mean differ by up
  to 1.6 ps in early arrival (`runs/eco-01.rst`, section Hold at FF between
  the releases). The 6 ps left for flat timing covers it; no fix was made.

## Release 1.0

Version 1.0 is the layout of route 13 (commit 59d2c6b), released as commit
cfb33a7, which adds sign-off 05's record. The release run from a clean clone
of cfb33a7 gave SIGNOFF PASS with nothing open, and planted a fault in each of
the project's own checks (nine `[[fault]]` entries), all caught
(`runs/route-11.rst`). In release 1.0 `scan_mode` opens the clamps, so both
rails must be on for scan test. To build it, check out cfb33a7 and run `make
signoff` there; on main, `make build/release-1.0/final.def` rebuilds its final
stage from that commit into `build/release-1.0/src` and checks the DEF against
the released checksum (0a12bec9...), which is the start of the patch.

## Using the repository

You need the team's tools (see [tools/README.rst](tools/README.rst) for
which tool runs each step and its version), the open tools OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make signoff` | release 1.0 rebuilt from its commit to its final stage, the patch, the final stage, the GDS, the hand-off views and their read-back, the project's own checks on the final netlist and layout, the whole sign-off run, then its timing and IR reports into the hand-off; `SIGNOFF_ARGS=--record` passes options to the sign-off command, which refuses `--release` together with `--record` |
| `make lint` | lint of `rtl/*.v` |
| `make scan-isolation` | the region run with every clamp instance checked, the region's outputs unknown while `VDD_SW` is off and pattern data forced into the clamp registers in scan mode, four-state on the RTL |
| `make sim` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (Murphi, needs the `rumur` package), outside CI |
| `make synth` | netlist in `build/synth/` |
| `make floorplan place picture check-floorplan` | on main, the floorplan and placement of release 1.0; with `PNR_BASE=`, the placed database from the netlist, with timing and congestion reports; picture, floorplan and scan check in `build/pnr/` |
| `make cts PNR_BASE=` | clock tree, setup and hold repair, reports at SS and FF |
| `make patch final patch-slacks` | release 1.0's routed database rebuilt in `build/release-1.0` and checked against its released DEF, the clamp control patched into it (`flow/patch.tcl`), the final DEF, netlists, SDC and extracted timing, and every endpoint's slack compared with release 1.0 |
| `make groute route eco final PNR_BASE=` | with `PNR_BASE` empty, the flow runs from the netlist as it did for release 1.0: global routing with setup and hold repair in func and hold repair in scan shift, detailed routing and fill, the routed timing repair, and the final stage (CI runs it to placement) |
| `make gds routed-picture floorplan-picture` | `build/pnr/final.gds`, the routed picture and the floorplan picture |
| `make handoff handoff-check handoff-reports` | GDS, LEF, Liberty per corner, netlists, SPEF, a stand-alone SDC per mode and UPF in `build/handoff/`; the views read back in fresh sessions, with the listed misses of `flow/handoff_misses.txt` shown as MISS; the sign-off run's timing and IR reports copied in |
| `make equiv-place` | proof of the placed netlist against the RTL |
| `make scan-shift xcheck netlist-bench region-x region-scan capture-x capture-proof clamp-hazard` | scan shift through every chain, the reset X check, the twelve testbench runs, the region run with the region forced unknown, scan of the always-on chains with `VDD_SW` off and the exit from scan mode, the capture check in simulation, the capture proof in the timer with `pwr_sw_iso` held at 0 and at 1, and the clamp enables' hazard proof by ternary simulation, on the netlist that `CHECK_NETLIST` names |
| `make idle-power layout-figures` | idle against full-load standard-cell power at SS, and the SLVT share and utilization, on the layout that `CHECK_LAYOUT` names |
| `make bumps` | the bump feed points of `signoff/nbu.toml` compared with those that `scripts/bumps.py` writes from the floorplan |
| `scripts/port_hold.tcl`, `scripts/compare_timing.py` | hold cells by path class and port register clocks; the flow's timing against a sign-off run, path by path |
| `signoff run signoff/nbu.toml` | the whole sign-off; `--release` also plants a fault in each of the project's own checks |
| `.ci/run` | what CI runs on every landing |

`build/` can be a link to a folder outside the checkout. Each stage runs
again when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking, budgets and the protocol models' results
- [doc/interface.rst](doc/interface.rst): ports, registers, protocol,
  collisions and resets, enough to verify the block from
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and
  the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the runs and their records
