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

![Placed layout](doc/images/placed.png)

*Placement 04 (commit eb0283a): 254.3 x 169.6 um core, the switched region
shaded on the east side.*

## Status

The RTL, testbench, protocol models, constraints and the flow through the
clock tree are in place. Timing closes at placement and after the clock
tree, with parasitics estimated from placement. Routing, the GDS and the
whole sign-off run have not been made yet, so the block is **not signed
off**. Figures come from the runs named, on the commit
given; `runs/` has the records.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Testbench on the RTL | every run passes | 12 of 12 runs pass | sign-off `bench`, 53ba478 | closed |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.0% and 98.7%, 27 of 30 and 19 of 20 | sign-off `coverage`, `mutants`, 53ba478 | closed, survivors listed in `doc/spec.rst` |
| Context words per 1,000 cycles, eight ports streaming | at least 950 | 985 | bench `workload`, 53ba478 | closed |
| Group 0 words per 1,000 cycles, region isolated | at least 950 | 984 | bench `region`, 53ba478 | closed |
| Request to data, no contention | at most 4 cycles | 4 | bench `latency`, 53ba478 | closed |
| Writeback to waiting port | at most 4 cycles | 4 | bench `late`, 53ba478 | closed |
| Setup at 909 ps, func, SS, 5% OCV, after placement | WNS no worse than -45 ps | +27.4 ps, TNS 0 | place-04, eb0283a | closed at placement |
| Setup and hold after the clock tree, func, placement parasitics | slack not negative | setup +15.9 ps at SS, hold +6.2 ps at FF | cts-01, bfc23ac | closed before routing |
| SRAM clock lead at the fast corner | at least 45 ps | 52.4 to 77.3 ps | cts-01, bfc23ac | closed before routing |
| Setup and hold in all three modes, routed | slack not negative | not run | | open |
| Port budgets (engine 364, CTU 409, reconstruction 455 ps, APB 4 ns) | in the SDC, checked | early constraint check passes | `--early`, 53ba478 | closed for constraints, open for routed timing |
| SLVT share | at most 28% of instances | 0% | place-04, eb0283a | closed at placement |
| Instances | about 48,000 | 43,311 synthesized, 49,746 placed cells (no taps or macros) | place-04, eb0283a | recorded, `runs/queue-depth.rst` |
| Outline and utilization | 1.5:1 at 53% | 1.5:1 at 53.1% | floorplan check, eb0283a | closed |
| Scan chains | 16, none crossing the region, balanced | 5 region chains of 565, 11 of 619 to 620, limit 662 | floorplan check, eb0283a | closed at placement |
| Scan shift through every chain | every chain shifts | 16 of 16, placed netlist, no delays | `make scan-shift`, eb0283a | closed at placement |
| No control output unknown after reset | none | 29 of 29 outputs known, placed netlist | `make xcheck`, eb0283a | closed at placement |
| Equivalence of the placed netlist with the RTL | proved | proved (scan held off) | `make equiv-place`, eb0283a | closed |
| Static IR drop, VDD and VDD_SW | at most 3% at 1.25 times peak power | not run | | open |
| Idle standard-cell power | at most 15% of full load | not run | | open |
| Region forced unknown at gate level, clamps at 0 | every clamped output at 0, engines 0 to 3 at full rate | clamped outputs 0, group 0 at 984 words per 1,000 cycles while the region's 10,170 nets are unknown | `make region-x`, placed netlist, eb0283a | closed at placement, open for the routed netlist |
| Memory BIST in netlist simulation | passes on all 13 macros | passes on the placed netlist (13 of 13 macros) | `make netlist-bench`, run `bist`, eb0283a | closed at placement, open for the routed netlist |
| Testbench on the placed netlist | every run passes | 12 of 12, four-state, no cell delays | `make netlist-bench`, eb0283a | closed at placement |
| Sign-off | SIGNOFF PASS | only `lock`, `design`, `bench` and `--early` run | | open |

The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate.

## Using the repository

You need the team's tools (see [tools/README.rst](tools/README.rst) for
which tool runs each step and its version), the open tools OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make lint` | lint of `rtl/*.v` |
| `make sim` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (Murphi, needs the `rumur` package), outside CI |
| `make synth` | netlist in `build/synth/` |
| `make floorplan place picture check-floorplan` | placed database, timing and congestion reports, picture, floorplan and scan check in `build/pnr/` |
| `make cts` | clock tree, setup and hold repair, reports at SS and FF in `build/pnr/` |
| `make equiv-place` | proof of the placed netlist against the RTL |
| `make scan-shift xcheck netlist-bench region-x` | scan shift through every chain, the reset X check, the twelve testbench runs and the region run with the region forced unknown, on the placed netlist |
| `signoff run signoff/nbu.toml --only lock,design,bench` | the function checks of the sign-off |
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
