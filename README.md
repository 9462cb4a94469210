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

![Routed layout](doc/images/routed.png)

*Route 03 (commit d101123): the routed block, 260.82 x 173.88 um, signals on
M2 to M7, the switched region on the east side.*

## Status

The RTL is frozen, and the outline is fixed at 254.34 x 169.56 um of core
(die 260.82 x 173.88 um, 45,351 um2). The whole flow runs from a clean
checkout to a routed GDS (`make signoff`), and the sign-off command has run
in full on it. From a clean clone of commit c023626, `make signoff` rebuilt
the same DEF and GDS byte for byte, passed the project's own checks, and the
sign-off command passed again with its recorded figures. Its verdict is **SIGNOFF PASS** (sign-off 03, on the layout of commit
d101123), so the block is signed off, and `signoff/pending` is not needed.
Antenna rules are not applicable, because the kit has none, and fill is
filler cells in every row, because the platform has no metal fill rules.
Figures come from the runs named, on the commit given; `runs/` has the
records.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | sign-off 03, d101123 | closed |
| Testbench on the RTL | every run passes | 12 of 12 runs pass | sign-off `bench`, d101123 | closed |
| Testbench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 | sign-off `gatesim`, d101123 | closed |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.0% and 98.6%, 28 of 30 and 20 of 20 | sign-off `coverage`, `mutants`, d101123 | closed, survivors listed in `doc/spec.rst` |
| Context words per 1,000 cycles, eight ports streaming | at least 950 | 985 | bench `workload`, d101123 | closed |
| Group 0 words per 1,000 cycles, region isolated | at least 950 | 984 | bench `region`, d101123 | closed |
| Request to data, no contention | at most 4 cycles | 4 | bench `latency`, d101123 | closed |
| Writeback to waiting port | at most 4 cycles | 4 | bench `late`, d101123 | closed |
| Setup at 1.1 GHz, SS, 5% OCV, all three modes | slack not negative | +24.6 ps (func, func_swoff), +5.49 ns (shift) | sign-off 03, d101123 | closed |
| Hold, FF, all three modes | slack not negative | +6.9 ps (func, func_swoff), +2.1 ps (shift) | sign-off 03, d101123 | closed |
| Port budgets (engine 364, CTU 409, reconstruction 455 ps, APB 4 ns) | met with the registers' mean arrival | met, port register skew 30.1 ps | sign-off 03, d101123 | closed |
| SRAM clock lead at the fast corner | at least 45 ps | 51.9 to 82.8 ps | route-03 clock tree stage, d101123 | closed |
| Static IR drop, VDD and VDD_SW | at most 3% at 1.25 times peak power (2.4% at the workload's) | VDD 1.41%, VDD_SW 1.69%, VSS 1.95% | sign-off 03, d101123 | closed, estimate (SRAM power from the table) |
| Idle standard-cell power | at most 15% of full load | 12.8% (1.87 against 14.63 mW at SS) | `make idle-power`, d101123 | closed |
| SLVT share | at most 28% of instances | 0% | `make layout-figures`, d101123 | closed |
| Instances | about 48,000 | 43,298 synthesized, 58,183 placed cells (no taps or fillers) | sign-off 03, d101123 | recorded, `runs/queue-depth.rst` |
| Outline and utilization | 1.5:1 at 53%, fixed at RTL freeze | 254.34 x 169.56 um core at 53.1% when fixed, 57.1% routed | floorplan check, sign-off 03, d101123 | closed |
| Scan chains | 16, none crossing the region, balanced | 5 region chains of 565, 11 of 619 to 620, limit 662 | floorplan check, d101123 | closed |
| Scan shift through every chain | every chain shifts | 16 of 16, final netlist | `make scan-shift`, d101123 | closed |
| No control output unknown after reset | none | 29 of 29 outputs known, final netlist | `make xcheck`, d101123 | closed |
| No SRAM output or clamp puts an unknown into a scan flop | none | none in 9,637 flops over 64 captures (random patterns, no proof) | `make capture-x` with 32 patterns a pass, on the layout of d101123 | closed, weakness listed in `doc/spec.rst` |
| Region forced unknown at gate level, clamps at 0 | every clamped output at 0, engines 0 to 3 at full rate | passes on the final netlist, region's 10,109 nets unknown | `make region-x`, d101123 | closed |
| Memory BIST in netlist simulation | passes on all 13 macros | passes on the final netlist | `make netlist-bench`, run `bist`, d101123 | closed |
| DRC, LVS, routing | no violation | 0 router, 0 DRC beyond stock markers, LVS clean | sign-off 03, d101123 | closed |
| Equivalence of the netlist with the RTL | proved | proved with scan held off | sign-off `equiv`, `rtl`, d101123 | closed |

The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate, and so are power and IR
drop, which take the SRAM power from the specification's table.

## Using the repository

You need the team's tools (see [tools/README.rst](tools/README.rst) for
which tool runs each step and its version), the open tools OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make signoff` | every stage to the GDS and the hand-off views, the project's own checks on the final netlist and layout, then the whole sign-off run (73 minutes from a clean clone, 8 threads) |
| `make lint` | lint of `rtl/*.v` |
| `make sim` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (Murphi, needs the `rumur` package), outside CI |
| `make synth` | netlist in `build/synth/` |
| `make floorplan place picture check-floorplan` | placed database, timing and congestion reports, picture, floorplan and scan check in `build/pnr/` |
| `make cts` | clock tree, setup and hold repair, reports at SS and FF |
| `make groute route eco final` | global routing with setup and hold repair in func and hold repair in scan shift, detailed routing and fill, the routed timing repair, and the final DEF, netlists, SDC and extracted timing |
| `make gds routed-picture` | `build/pnr/final.gds` and the routed picture |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and UPF in `build/handoff/` |
| `make equiv-place` | proof of the placed netlist against the RTL |
| `make scan-shift xcheck netlist-bench region-x capture-x` | scan shift through every chain, the reset X check, the twelve testbench runs, the region run with the region forced unknown and the capture check, on the netlist that `CHECK_NETLIST` names |
| `make idle-power layout-figures` | idle against full-load standard-cell power at SS, and the SLVT share and utilization, on the layout that `CHECK_LAYOUT` names |
| `make bumps` | the bump feed points of `signoff/nbu.toml` compared with those that `scripts/bumps.py` writes from the floorplan |
| `signoff run signoff/nbu.toml` | the whole sign-off |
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
