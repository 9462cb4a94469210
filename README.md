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
(`build/g1200/pnr/routed.png`, grade 16, the layout of commit 81f34db).
Release 1.1's layout: [doc/images/routed_1.1.png](doc/images/routed_1.1.png)
(layout 02, commit cf4e3c1).*

## Releases

| Release | Clock | Configuration | Final DEF, GDS (md5) | State |
|---|---|---|---|---|
| 1.0 | 909 ps | `signoff/nbu.toml` | 0a12bec9..., 98f0c4dd... | signed off (commit 913ddef); keeps the three faults that ECO 2 mends (see below) |
| 1.1 | 909 ps | `signoff/nbu_eco1.toml` | d382ec6c..., 0e238274... | SIGNOFF PASS, 29 passed (sign-off 09, `--record`); release run not run |
| 2.0 | 833 ps | `signoff/nbu_g1200.toml` | 201cd5c5..., 67bf7f4b... | SIGNOFF PASS, 29 passed (sign-off 10, `--record`); release run not run |

The tree is release 1.0. Release 1.1 is ECO 1 (`eco/eco1/`,
`tools/synth_eco1.patch`) and ECO 2 (`eco/eco2/`), patches applied in that
order to a copy of the tree in `build/eco1/src`, with a layout of its own in
release 1.0's slot (pins copied from release 1.0's floorplan). Release 2.0 is
the grade `g1200`: the same patches and the grade's own (`grades/g1200/`) in
`build/g1200/src`, with its own synthesis and layout in the same slot. The
releases for the chip are 1.1 for the 1.1 GHz bin and 2.0 for the 1.2 GHz
bin; both have the function of release 1.1.

ECO 2 mends three faults of the function: a BIST start taken while a port
took a transfer at the edge at which the core took the start (the build then
ran beside the march), a start or `STATUS` read in flight across `rst_n`
that saw the block busy, and a response of ports 4 to 7 left uncounted at
the edge at which the clamps close. **Release 1.0 keeps these three
faults.** The bench `tests/cases/start_count_tb.sv` fails on each before the
mend and passes after it (`make eco1-mend-bench`); record `runs/eco-02.rst`.

ECO 1's patch stage, which made release 1.1's first layout on release 1.0's
routed database (`eco/eco1/patch.tcl`, `eco/eco1/clamp_patch.py`), stays in
the tree outside the build and CI; it runs at commit c6d1c0a.

## Release 2.0 against its targets

Figures from sign-off 10 (`signoff run signoff/nbu_g1200.toml --record`,
working tree of commit 81f34db, grade 16) and the own checks on the same
layout, unless another run is named. SRAM timing, power and IR are
estimates (typical-only SRAM views).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 21 figures recorded | sign-off 10 | closed |
| Release run | `--release` with every planted fault caught | not run on this layout | none | open |
| Setup at 833 ps, SS | not negative | +5.1 ps func and func_swoff (`wb_valid` to a writeback clock gate's enable), +5.46 ns shift | sign-off 10 | closed |
| Hold at FF | not negative, 6 ps left for flat timing | +9.2 ps func, +7.8 ps shift | sign-off 10 | closed |
| Port register skew | at most 41.65 ps | 34.8 ps | sign-off 10 `clocks` | closed |
| Static IR drop | at most 2.4% | VDD 1.34%, VDD_SW 1.84%, VSS 2.13% | sign-off 10 `ir` | closed, estimate |
| SRAM inputs, raw clamp term | met | worst macro input +8.4 ps, raw clamp term +48.0 ps at SS in the flow | `make g1200-paths` | closed |
| Outline and pins | release 1.0's | 0 changes | sign-off 10 `frozen` | closed |
| Own checks | pass on the final netlist and layout | all pass (check-floorplan, bumps, scan-isolation, scan-shift, xcheck, netlist-bench, region-x, region-scan, capture-x, capture-proof at 0 and 1, clamp-hazard, idle power, layout figures, leakage) | `make g1200-checks` and others | closed |
| Hand-off views | read back | 52 passed, 3 listed misses (setup arcs of `pwr_sw_iso` and `rst_n` at SS, 9.9 ps under the block with the port bound left out; cause not proven) | `make g1200-handoff` | open (listed misses) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30 and 20 of 20 with the extra benches, 27 of 30 and 18 of 20 by the locked testbench | sign-off 10 | closed |
| Power at SS | recorded | 96.2 mW | sign-off 10 | recorded, estimate |

## Release 1.1 against its targets

From sign-off 09 (`signoff run signoff/nbu_eco1.toml --record`, working tree
of commit dc061e5, layout 02) and the own checks on the same layout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | closed |
| Release run | `--release` | not run on this layout | open |
| Setup at 909 ps, SS | not negative | +13.6 ps func, +5.47 ns shift | closed |
| Hold at FF | not negative, 6 ps left | +8.9 ps | closed |
| Static IR drop | at most 2.4% | VDD 1.80%, VDD_SW 1.58%, VSS 1.95% | closed, estimate |
| Idle standard-cell power | at most 15% | 13.1% (1.890 against 14.393 mW) | closed |
| Own checks, mend bench | pass | all pass | closed |
| Hand-off views | read back | 53 passed, no listed miss | closed |
| Power at SS | recorded | 87.5 mW | recorded, estimate |

## Open items and known weaknesses

- Not run on the layouts of ECO 2: the release runs (`--release`) of
  `nbu_eco1` and `nbu_g1200`, `make signoff` from a clean clone, and
  `.ci/run` in a fresh clone (its new steps, the mend bench and release
  1.1's placement, have not run in CI); `make g1200-slacks` against release
  1.1's new layout.
- The grade's hand-off model reads the setup arcs of `pwr_sw_iso` and
  `rst_n` 9.9 ps under the block's clocked check (listed misses); both ports
  are timed by their one-period SDC bound.
- The grade's writeback root clock gate is SLVT, chosen in the routed repair
  (`grades/g1200/vt_policy.tcl`); the leakage recovery's acceptance is
  sensitive to the worst path and retries at wider margins.
- A refused BIST start drops every ready for one cycle (documented).
- The mend bench has no reference model, and QUEUE_DEPTH 1 cannot be set by
  a bench.
- Carried: release 1.0's `rst_n` Liberty arc miss; clamp hazard by ternary
  simulation only; `region-scan` by name; SRAM estimates; random or directed
  patterns; the `~writeback_busy` mutant survivor.
- No locked limit was found to misstate the requirements; `signoff/pending`
  is empty.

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
| `make signoff` | all three releases: release 1.0 from the netlist to the GDS, its hand-off views, their read-back and its own checks; then release 1.1 from synthesis to the GDS in its copy of the tree, its views and own checks; then release 2.0 from synthesis to the GDS, its views, own checks, leakage and path-class reports; then `signoff run` on the three configurations one after the other (`SIGNOFF_JOBS=2` runs two side by side, which took up to 46.5 GB of a 47 GB machine), and their reports into each hand-off. `SIGNOFF_ARGS=--record` passes options to the sign-off command |
| `signoff run signoff/NAME.toml --release` | one release's whole sign-off with its planted faults (`nbu` 9, `nbu_eco1` 12, `nbu_g1200` 12) |
| `make synth`, `make floorplan place cts groute route eco final gds` | release 1.0, stage by stage, in `build/synth` and `build/pnr` |
| `make handoff handoff-check` | release 1.0's views in `build/handoff`, read back in fresh sessions |
| `make eco1-tree`, `make eco1`, `make eco1-handoff`, `make eco1-checks`, `make eco1-mend-bench` | release 1.1: the patched copy, its layout to the GDS and picture, the views with their read-back, the own checks, and the mend bench on the RTL before and after ECO 2, in `build/eco1` |
| `make g1200-tree` | the copy of the tree with ECO 1's patches, then ECO 2's, then the grade's own in `build/g1200/src`, and its design file `build/g1200/design.json`; the build stops on a patch that does not apply |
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
