# Lepidolite-NBU

Lepidolite-NBU is the CTU neighbor prefetch and reconstruction writeback unit
of a real-time HEVC/VVC encoder core. For each 64x64 CTU of a 10-bit 4:2:0
picture up to 3840 samples wide, it builds the above, above-right and left
neighbor context into ping-pong banks, serves it to eight mode-decision
engines, forwards late left-neighbor words to engines that wait for them,
reconciles the engines' speculative candidates, and writes the final
reconstruction back into its line stores. It is one flat ASAP7 block with
13 SRAM macros and a switched power region (VDD_SW) that serves engines 4
to 7, built in two grades: 1.1 GHz (909 ps) and 1.2 GHz (833 ps).

![Routed layout of release 2.0](doc/images/routed_g1200.png)

*Release 2.0, the 1.2 GHz grade, 260.82 x 173.88 um: signals on M2 to M7,
the switched region on the east side. Drawn by `make g1200`
(`build/g1200/pnr/routed.png`, grade 10, the layout of commit 71ebf14).*

## Releases

| Release | Clock | Configuration | Final DEF, GDS (md5) | State |
|---|---|---|---|---|
| 1.0 | 909 ps | `signoff/nbu.toml` | 0a12bec9..., 98f0c4dd... | signed off: SIGNOFF PASS in `make signoff` and with `--release` (commit 913ddef) |
| 1.1 | 909 ps | `signoff/nbu_eco1.toml` | d0791c9d..., a97528ec... | signed off: SIGNOFF PASS with `--release` (commit 913ddef) |
| 2.0 | 833 ps | `signoff/nbu_g1200.toml` | 35c84505..., 7477d0f7... | SIGNOFF PASS with `--release` in a clean clone (31 passed, faults 12 of 12, record 23 of 23); open: `make signoff` on all three configurations in one run from a clean clone |

The tree is release 1.0. Release 1.1 is ECO 1, a set of patches
(`eco/eco1/`, `tools/synth_eco1.patch`) applied to a copy of the tree in
`build/eco1/src`, with the ECO stage run on release 1.0's routed database.
Release 2.0 is the grade `g1200`: the same copy with ECO 1's patches and the
grade's own (`grades/g1200/`), in `build/g1200/src`, with a new synthesis
and layout of its own in the slot of release 1.0. The releases for the chip
are 1.1 for the 1.1 GHz bin and 2.0 for the 1.2 GHz bin; both have the
function of release 1.1.

## Release 2.0 against its targets

Figures come from sign-off 08, `signoff run signoff/nbu_g1200.toml --record`
in the working tree of commit f155198 on grade 10, the layout that the
grade's files of commit 71ebf14 build, and the own checks from
`make g1200-signoff-build` on the same layout, unless another run is named.
The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate, and so are power and IR
drop.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, record written (21 figures) | sign-off 08 | closed |
| Release run | SIGNOFF PASS with `--release` from a clean clone, every planted fault caught | SIGNOFF PASS, 31 passed, faults 12 of 12, record 23 of 23, in a clean clone of 326de1d brought to a6d354b (its first run there caught 10 of 12, and a6d354b mended the two fault builds) | release run, `runs/g1200-place-01.rst` | closed for the grade alone |
| `make signoff` on all three configurations | SIGNOFF PASS on each, in one run from a clean clone, older checksums unchanged | not run; the clean clone rebuilt the grade and release 1.0 with their sums, and the working tree rebuilt releases 1.0 and 1.1 with their released sums after every flow change | none | open |
| Setup at 833 ps, SS, 5% OCV, 27 ps | not negative in every mode | +3.2 ps func and func_swoff (`eng2_rsp_ready` to a port clock gate's enable), +5.47 ns shift | sign-off 08 `slack` | closed (SRAM paths are estimates) |
| Hold at FF, 8 ps | not negative, with 6 ps left for flat timing | +9.9 ps func and func_swoff, +9.7 ps shift | sign-off 08 `slack` | closed |
| Port budgets | engine 40.1%, CTU 45.0%, reconstruction 50.1% of 833 ps, APB 4 ns, others 40% | each computed as share times period in the constraints; port register skew 37.5 ps at SS against 41.65 ps | sign-off 08 `clocks`, `sdc` | closed |
| SRAM input paths (DR-22) | met, 4-cycle latencies kept | worst +7.7 ps at SS in the flow; SRAM clock lead 9.7 to 34.4 ps at FF with a 20 ps target; no RTL change | `make g1200-paths`, `runs/g1200-place-01.rst` | closed |
| Raw clamp term (DR-23) | 499 ps from `pwr_sw_iso` and `rst_n` to the engine 4 to 7 outputs | +57.5 ps in the flow, not the worst path of sign-off | `make g1200-paths` | closed |
| Static IR drop | at most 2.4% at the workload's power, SRAM at 3.28, 2.19, 2.73 mW | VDD 1.26%, VDD_SW 1.96%, VSS 2.13% | sign-off 08 `ir` | closed, estimate |
| Idle standard-cell power | at most 15% of full load | 12.5% (1.941 against 15.590 mW at SS) | `make idle-power` | closed |
| SLVT, leakage (DR-24) | at most 28% of instances; about 0.35 mW added by LVT and SLVT at SS | 2.61% (1,429 of 54,794 standard cells); 0.181 mW added (0.092 SLVT, 0.089 LVT) | `make layout-figures`, `make g1200-leakage` | closed |
| Throughput and latencies | at least 950 words per 1,000 cycles, both; 4 and 4 cycles | 985 and 984; 4 and 4 | sign-off 08 `goals` | closed |
| Outline and pins | release 1.0's, frozen from its final DEF | 0 changes to pins, pin order and outline | sign-off 08 `frozen` | closed |
| Spare gates (DR-25) | about 1% of the cell area, both domains, no flip-flop | 129 groups, 903 cells, 67.7 um2 (1.00%), 93 on VDD and 36 on VDD_SW | placement log, `runs/g1200-place-01.rst` | closed |
| Region forced unknown, region-off scan, capture proof at 0 and 1, scan shift, four-state reset, BIST, clamp hazard | pass on the final netlist and layout | all pass: region-x, region-scan, capture-proof at 0 and 1, scan-shift 16 of 16, xcheck 30 of 30, netlist-bench 12 of 12, capture-x, clamp-hazard, scan-isolation | `make g1200-checks` | closed |
| DRC, LVS, antennas, equivalence | clean, proved against the patched RTL | 0 router markers, `drc` 3 of 3, `lvs` 7 of 7, antennas not applicable (the kit has none), `equiv` and `rtl` pass | sign-off 08 | closed |
| Hand-off views | read back in fresh sessions | 53 passed, no listed miss | `make g1200-handoff` | closed |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; by the design's own bench 27 of 30 and 19 of 20 (29 of 30 with the extra benches) | sign-off 08 | closed, survivors listed below |
| Instances (DR-26) | about 48,000 planned | 43,288 synthesized (`synth_cells`), 54,794 standard cells placed with the 903 spares, 1,621 hold cells | sign-off 08, `make layout-figures` | recorded |
| Power at SS, workload | recorded | 95.3 mW | sign-off 08 `power` | recorded, estimate |
| Endpoint slacks | compared with release 1.1 | 0 setup misses against 753 for release 1.1's layout at 833 ps (worst -66.5 ps) | `make g1200-slacks` | recorded |

## Release 1.1 against its targets

Release 1.1's figures, from the release run in a clean clone of commit
913ddef (`runs/eco-01.rst`), are unchanged by this work: its DEF and GDS
rebuild with the released sums.

| Target | Specification | Measured | State |
|---|---|---|---|
| Sign-off, release run | SIGNOFF PASS with `--release` | 31 passed, faults 12 of 12, record 23 of 23 | closed |
| The ECO keeps the 1.0 layout | no cell moved or resized, at most 24 added, 20 removed, 60 nets rerouted | 18 added, 16 removed, 0 moved, 0 resized, 40 rerouted | closed |
| Setup at 909 ps, SS | not negative | +7.3 ps func, +16.4 ps func_swoff, +5.47 ns shift | closed (SRAM paths estimates) |
| Hold at FF | not negative, 6 ps left for flat timing | +10.3 ps func and func_swoff, +9.5 ps shift | closed |
| Static IR drop | at most 2.4% | VDD 1.40%, VDD_SW 1.69%, VSS 1.95% | closed, estimate |
| Idle standard-cell power | at most 15% of full load | 12.9% (1.88 against 14.56 mW at SS) | closed |
| Throughput and latencies | 950 words per 1,000 cycles; 4 and 4 cycles | 985 and 984; 4 and 4 | closed |
| Hand-off views | read back in fresh sessions | 53 passed, no listed miss | closed |

## Open items and known weaknesses

- `make signoff` at its defaults on all three configurations in one run
  from a clean clone of the release commit, with the release run after it
  there, has not been run (about four hours). The grade's release run
  passed in a clean clone of 326de1d brought to a6d354b by `git pull`, whose
  later commits touch no input of a layout stage.
- The sign-off command drew a control mutant that the locked testbench lets
  survive: engine 3's port keeps a queued response's id only while the
  queue shifts (`engine[3].u_port.pop` stuck at 0 in the logic of
  `queue_id_q`). The testbench is locked for this grade, so the better test
  is an extra bench, `tests/cases/queue_order_tb.sv`, which fills and drains
  every port's queue and catches it (`signoff run --only bench,mutants`:
  control 20 of 20, the mutant caught by `queue_order_tb`). The sign-off
  command counts extra benches except at a release, where the locked
  testbench alone gives 19 of 20 (bar 14).
- Sign-off counts port budgets from a reference register of its own, and
  read input paths into root clock-gate enables up to 3.1 ps worse than the
  flow. The grade's routed repair swaps the delay cells on such paths where
  hold allows (`grades/g1200/last_fixes.tcl`). The worst setup left,
  +3.2 ps, is such a path whose hold cell is a buffer already, which the
  script leaves alone.
- The SRAM clock lead of 20 ps leaves the macros' input hold to the data
  paths, about 70 ps long; the least hold at a macro input is +26.1 ps at
  FF in the flow.
- On an earlier layout (grade 06) the hand-off model's clock-to-output arcs
  of two scan outputs read up to 8.6 ps under the block, on a chain that ends
  about 100 um from its pin. The final layout reads within 4.7 ps; the cause
  was not proven.
- Carried from releases 1.0 and 1.1: the `rst_n` Liberty arc of release
  1.0's read-back (a listed miss there); hazard freedom of the clamp enables
  by ternary simulation only; `region-scan` takes region cells by name; SRAM
  timing, power and IR are estimates; random or directed patterns in
  `capture-x` and the netlist checks; the `~writeback_busy` mutant
  survivor; 1,362 hold cells in release 1.1 and 1,621 in release 2.0.
- No locked limit was found to misstate the requirements, and
  `signoff/pending` is empty.

## Building and signing off

You need the team's tools (see [tools/README.rst](tools/README.rst) for which
tool runs each step and its version), the open tools OpenROAD, Yosys,
Verilator and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off. `build/` can
be a link to a folder outside the checkout, and each stage runs again when
the content of its inputs changes.

| Command | Result |
|---|---|
| `make signoff` | all three releases: release 1.0 from the netlist to the GDS, its hand-off views, their read-back and its own checks; then release 1.1, the patch, final stage, GDS, views and own checks; then release 2.0 from synthesis to the GDS, its views, own checks, leakage and path-class reports; then `signoff run` on the three configurations one after the other (`SIGNOFF_JOBS=2` runs two side by side, which took up to 46.5 GB of a 47 GB machine), and their reports into each hand-off. `SIGNOFF_ARGS=--record` passes options to the sign-off command |
| `signoff run signoff/NAME.toml --release` | one release's whole sign-off with its planted faults (`nbu` 9, `nbu_eco1` 12, `nbu_g1200` 12) |
| `make synth`, `make floorplan place cts groute route eco final gds` | release 1.0, stage by stage, in `build/synth` and `build/pnr` |
| `make handoff handoff-check` | release 1.0's views in `build/handoff`, read back in fresh sessions |
| `make eco1-tree`, `make eco1`, `make eco1-handoff`, `make eco1-checks` | release 1.1: the patched copy, the patch on release 1.0's routed database with the final stage, GDS and picture, the views with their read-back, and the own checks, in `build/eco1` |
| `make g1200-tree` | the copy of the tree with ECO 1's patches and then the grade's in `build/g1200/src`, and its design file `build/g1200/design.json`; the build stops on a patch that does not apply |
| `make g1200-synth`, `make g1200-place`, `make g1200` | release 2.0's netlist, placement, and the whole layout to the GDS and picture, in `build/g1200`; the layout copies its pins from release 1.0's floorplan, which is built first |
| `make g1200-handoff`, `make g1200-checks`, `make g1200-leakage`, `make g1200-paths`, `make g1200-slacks` | release 2.0's views with their read-back, its own checks, leakage by threshold flavour, the timing of its SRAM inputs and raw clamp term, and its endpoint slack histograms beside release 1.1's |
| `make scan-shift xcheck netlist-bench region-x capture-x capture-proof`, `make idle-power layout-figures` | the project's own checks on the netlist and layout that `CHECK_NETLIST` and `CHECK_LAYOUT` name (`doc/spec.rst`, section Verification) |
| `make sim`, `make lint`, `make model` | the testbench in the simulator, lint, and the protocol models (outside CI) |
| `.ci/run` | what CI runs on every landing: the lock, design and bench of releases 1.0 and 1.1, coverage and mutants of release 2.0, release 2.0's flow through placement with its equivalence proof and placed-netlist checks, and the early check of every configuration. The routed layouts, hand-off views, layout checks and whole sign-off runs are left to `make signoff` |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking, budgets, the protocol models' results, and the 1.2 GHz grade
- [doc/interface.rst](doc/interface.rst): ports, registers, protocol,
  collisions and resets, enough to verify the block from
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and
  the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the floorplan picture
- [runs/README.rst](runs/README.rst): the table of layout runs, with a
  record for each run that decided something
