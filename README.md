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

*Route 13, the release layout (commit 59d2c6b): the 13 SRAM macros (blue),
the switched region's fence (orange hatch) and its VDD_SW straps on M9
(green) among the VDD and VSS straps, and the signal pins (red) on all four
edges, 260.82 x 173.88 um. Drawn by `make floorplan-picture`.*

![Routed layout](doc/images/routed.png)

*Route 13 (commit 59d2c6b): signals on M2 to M7, the switched region on the
east side. Drawn by `make routed-picture`.*

## Status

The layout of commit 59d2c6b (route 13) is signed off: `make signoff
SIGNOFF_ARGS=--record` built it, read the hand-off views back, passed the
project's own checks, and ran the sign-off command in full with `--record`
(sign-off 05): SIGNOFF PASS, 28 checks passed and 6 not applicable.
Release 1.0 is commit cfb33a7, which adds that record. From a clean clone of
it, `make signoff` rebuilt the same DEF and GDS and gave SIGNOFF PASS with the
record compared (29 checks passed), and the release run `signoff run
signoff/nbu.toml --release` gave SIGNOFF PASS with nothing open, the nine
planted faults all caught (`runs/route-11.rst`, Release run). Release 1.0 is
signed off.

The RTL is frozen, and the outline is fixed at 254.34 x 169.56 um of core
(die 260.82 x 173.88 um, 45,351 um2), which the locked limits hold as a goal
on the die area. Figures come from the runs named, on the commit given;
`runs/` has the records (`runs/route-11.rst` for routes 11 to 13, sign-off 05
and the release run).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off 05, 59d2c6b | closed |
| Release sign-off | SIGNOFF PASS with `--release`, from a clean clone | SIGNOFF PASS, nothing open; 9 of 9 planted faults caught; `make signoff` SIGNOFF PASS with the record compared | release run, clean clone of cfb33a7 | closed |
| Testbench on the RTL | every run passes | 12 of 12 runs, and 2 runs of the stuck-cell bench | sign-off 05 `bench`, 59d2c6b | closed |
| Testbench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 | sign-off 05 `gatesim`, 59d2c6b | closed |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.0% and 98.6% by the testbench alone (100% and 99.7% with the stuck-cell bench), 29 of 30 and 20 of 20 (27 of 30 by the testbench alone) | sign-off 05 `coverage`, `mutants`, 59d2c6b | closed, one survivor listed in `doc/spec.rst` |
| Context words per 1,000 cycles, eight ports streaming | at least 950 | 985 | bench `workload`, 59d2c6b | closed |
| Group 0 words per 1,000 cycles, region isolated | at least 950 | 984 | bench `region`, 59d2c6b | closed |
| Request to data, no contention | at most 4 cycles | 4 | bench `latency`, 59d2c6b | closed |
| Writeback to waiting port | at most 4 cycles | 4 | bench `late`, 59d2c6b | closed |
| Setup at 1.1 GHz, SS, 5% OCV, all three modes | slack not negative | +16.4 ps (func, func_swoff), +5.47 ns (shift) | sign-off 05, 59d2c6b | closed (worst on an SRAM address path, an estimate) |
| Hold, FF, all three modes | slack not negative | +9.4 ps (func, func_swoff), +10.1 ps (shift), on an engine input; at least +9.9 ps register to register | sign-off 05, 59d2c6b | closed, with 6 ps left for flat timing at the chip level |
| Port budgets (engine 364, CTU 409, reconstruction 455 ps, APB 4 ns) | met with the registers' mean arrival | met; clock latency 379 ps at SS, skew 48.2 ps, port register skew 27.5 ps | sign-off 05, 59d2c6b | closed |
| Hold cells | fixed at their cause, or three attempts recorded | 1,362 (184 of them for the flat-timing margin), against 5,767 on route 03 (`runs/hold-01.rst`) | route 13, 59d2c6b | closed with the limits recorded (851 on port inputs, 505 on scan hops) |
| Flow timing against sign-off | compared, margins from the measured spread | compared on route 03 (`runs/correlation-01.rst`); all modes timed in the routed repair; margins setup 3.0 ps, hold 5.9 + 6 ps, slew 3.2%, load 4.6%; final hold within 1.1 ps of sign-off | route 13, 59d2c6b | closed |
| Static IR drop, VDD and VDD_SW | at most 3% at 1.25 times peak power (2.4% at the workload's) | VDD 1.40%, VDD_SW 1.69%, VSS 1.95% | sign-off 05, 59d2c6b | closed, estimate (SRAM power from the table) |
| Power at SS, workload run | recorded | 87.7 mW | sign-off 05, 59d2c6b | recorded, estimate |
| Idle standard-cell power | at most 15% of full load | 12.9% (1.88 against 14.56 mW at SS) | `make idle-power` in sign-off 05's `make signoff`, 59d2c6b | closed |
| SLVT share | at most 28% of instances | 0% | `make layout-figures`, 59d2c6b | closed |
| Instances | about 48,000 | 43,298 synthesized, 54,304 placed cells (no taps or fillers), by kind in `doc/spec.rst` | route 13, 59d2c6b | recorded |
| Outline and utilization | 1.5:1 at 53%, fixed at RTL freeze | 254.34 x 169.56 um core, 53.7% at the floorplan, 56.5% routed; die area 45,351 um2 (locked goal) | floorplan check, sign-off 05, 59d2c6b | closed |
| Scan chains | 16, none crossing the region, balanced | 5 region chains of 565, 11 of 619 to 620, limit 662 | floorplan check, 59d2c6b | closed |
| Scan shift through every chain | every chain shifts | 16 of 16, final netlist | `make scan-shift`, 59d2c6b | closed |
| No control output unknown after reset | none | 30 of 30 checks pass, final netlist | `make xcheck`, 59d2c6b | closed |
| No SRAM output or clamp puts an unknown into a scan flop | none | proved: no path from 2,048 SRAM read pins or 1,127 clamp enables to any of 9,637 scan flops under the held scan inputs; none unknown over 64 random captures | `make capture-proof`, `make capture-x`, 59d2c6b | closed |
| Region forced unknown at gate level, clamps at 0 | every clamped output at 0, engines 0 to 3 at full rate | passes on the final netlist, region's 10,078 nets unknown | `make region-x`, 59d2c6b | closed |
| Memory BIST in netlist simulation | passes on all 13 macros | passes on the final netlist | `make netlist-bench`, run `bist`, 59d2c6b | closed |
| DRC, LVS, routing | no violation | 0 router markers, 0 DRC beyond stock markers, LVS clean | sign-off 05, 59d2c6b | closed |
| Equivalence of the netlist with the RTL | proved | proved with scan held off | sign-off 05 `equiv`, `rtl`, 59d2c6b | closed |
| Hand-off views | read back in fresh sessions | netlist, SPEF and SDC equal the routed database to 0.00 ps in every mode and corner; LEF and Liberty link and time; sampled setup and hold arcs within 0.5 ps but one, clock to output within 3.1 ps | `make handoff-check` in sign-off 05's `make signoff`, 59d2c6b | closed but one listed miss: the setup arc of `rst_n` at SS, 0.62 ps over the block's check (`flow/handoff_misses.txt`) |

The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate, and so are power and IR
drop, which take the SRAM power from the specification's table.

## Release 1.0

Version 1.0 is the layout of route 13 (commit 59d2c6b), released as commit
cfb33a7, which adds sign-off 05's record. The release run from a clean clone
of cfb33a7 gave SIGNOFF PASS with nothing open, and planted a fault in each of
the project's own checks (nine `[[fault]]` entries in `signoff/nbu.toml`), all
caught. The hand-off in `build/handoff/` holds the GDS, the netlists, the UPF,
LEF and a Liberty view per corner, a stand-alone SDC per mode, the SPEF, and
the sign-off run's timing and IR reports. Nothing is listed in
`signoff/pending`, because no check fails.

Open:

- one listed miss of the hand-off read-back: the Liberty setup arc of
  `rst_n` at SS reads 0.62 ps over the block's own check (0.5 ps allowed),
  cause not found; the arc is the stricter, and `rst_n` is timed by its SDC
  bound (`doc/integration.rst`, Read-back).

Known weaknesses:

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
  and on the specification's SRAM powers, so they are estimates; setup at SS
  is thinnest on an SRAM address path (+16.4 ps).
- `capture-x` and the netlist checks use random or directed patterns; the
  capture rule itself is proved by `capture-proof`.
- One mutant survives as a listed testbench miss (`~writeback_busy` stuck at
  1 in the idle term), with the reason no test can see it (`doc/spec.rst`).
- 1,362 hold cells remain, mostly on port inputs and scan hops between clock
  leaves (`runs/hold-01.rst`); 184 of them buy the 6 ps left for flat timing.
- With `VDD_SW` off, `scan_mode` opens the clamps, so both rails must be on
  for scan test (`doc/integration.rst`).

## Using the repository

You need the team's tools (see [tools/README.rst](tools/README.rst) for
which tool runs each step and its version), the open tools OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make signoff` | every stage to the GDS, the hand-off views and their read-back, the project's own checks on the final netlist and layout, the whole sign-off run, then its timing and IR reports into the hand-off (about 23 minutes to the own checks and 62 for the sign-off run from a clean clone, 8 threads); `SIGNOFF_ARGS=--record` passes options to the sign-off command, which refuses `--release` together with `--record` |
| `make lint` | lint of `rtl/*.v` |
| `make sim` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (Murphi, needs the `rumur` package), outside CI |
| `make synth` | netlist in `build/synth/` |
| `make floorplan place picture check-floorplan` | placed database, timing and congestion reports, picture, floorplan and scan check in `build/pnr/` |
| `make cts` | clock tree, setup and hold repair, reports at SS and FF |
| `make groute route eco final` | global routing with setup and hold repair in func and hold repair in scan shift, detailed routing and fill, the routed timing repair, and the final DEF, netlists, SDC and extracted timing |
| `make gds routed-picture floorplan-picture` | `build/pnr/final.gds`, the routed picture and the floorplan picture |
| `make handoff handoff-check handoff-reports` | GDS, LEF, Liberty per corner, netlists, SPEF, a stand-alone SDC per mode and UPF in `build/handoff/`; the views read back in fresh sessions, with the listed misses of `flow/handoff_misses.txt` shown as MISS; the sign-off run's timing and IR reports copied in |
| `make equiv-place` | proof of the placed netlist against the RTL |
| `make scan-shift xcheck netlist-bench region-x capture-x capture-proof` | scan shift through every chain, the reset X check, the twelve testbench runs, the region run with the region forced unknown, the capture check in simulation and the capture proof in the timer, on the netlist that `CHECK_NETLIST` names |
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
