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
(`build/g1200/pnr/routed.png`, grade 22, the layout of commit 8325aa9).
Release 1.1's layout: [doc/images/routed_1.1.png](doc/images/routed_1.1.png)
(layout 05, commit 191bafc).*

## Releases

| Release | Clock | Configuration | Final DEF, GDS (md5) | State |
|---|---|---|---|---|
| 1.0 | 909 ps | `signoff/nbu.toml` | 0a12bec9..., 98f0c4dd... | signed off (commit 913ddef); keeps the faults that ECO 2 and ECO 3 mend (see below) |
| 1.1 | 909 ps | `signoff/nbu_eco1.toml` | 85e235bd..., 389cb6be... | SIGNOFF PASS, 29 passed (sign-off 11, `--record`); release run SIGNOFF PASS, 31 passed, 12 of 12 faults caught |
| 2.0 | 833 ps | `signoff/nbu_g1200.toml` | 449970b2..., 65950543... | SIGNOFF PASS, 29 passed (sign-off 14, `--record`); release run SIGNOFF PASS, 31 passed, 12 of 12 faults caught |

The tree is release 1.0. Release 1.1 is ECO 1 (`eco/eco1/`,
`tools/synth_eco1.patch`), ECO 2 (`eco/eco2/`) and ECO 3 (`eco/eco3/`),
patches applied in that order to a copy of the tree in `build/eco1/src`,
with a layout of its own in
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

ECO 3 mends a fault of the writeback: a beat taken at the edge after the
handshake of bottom-row group 15 reached the ports a cycle late, so a parked
fetch on its word was answered at edge 5 instead of 4, and a candidate
released one edge after the word's handshake was squashed instead of
answered against the word. `wb_ready` now falls for the save of the
above-left group. **Release 1.0 keeps this fault.** The bench
`tests/cases/late_word_tb.sv` fails on it before the mend and passes after
it (`make eco1-mend-bench`), and reports a forward latency of 4. Releases
1.1 and 2.0 were laid out again by new runs, with SRAM clock trims taken
back in the routed repair where a macro's read paths need the time, the
grade's routed setup margin at 6 ps, and a delay buffer taken off the
grade's region group gate for its late port registers; record
`runs/eco-03.rst`.

ECO 1's patch stage, which made release 1.1's first layout on release 1.0's
routed database (`eco/eco1/patch.tcl`, `eco/eco1/clamp_patch.py`), stays in
the tree outside the build and CI; it runs at commit c6d1c0a.

## Release 2.0 against its targets

Figures from sign-off 14 (`signoff run signoff/nbu_g1200.toml --record`,
working tree of commit 8325aa9, grade 22) and the own checks on the same
layout (`make g1200-signoff-build`). SRAM timing, power and IR are
estimates (typical-only SRAM views).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | sign-off 14 | closed |
| Release run | `--release` with every planted fault caught | SIGNOFF PASS, 31 passed, faults 12 of 12, record 23 of 23 (clean clone of ded898d) | release run | closed |
| Setup at 833 ps, SS | not negative | +8.1 ps func and func_swoff (the stager to a context bank's write data), +5.49 ns shift | sign-off 14 | closed |
| Hold at FF | not negative, 6 ps left for flat timing | +9.4 ps func, +9.8 ps shift | sign-off 14 | closed |
| Port register skew | at most 41.65 ps | 29.9 ps (52.7 ps on grade 20, sign-off 12) | sign-off 14 `clocks` | closed |
| Clock slew | at most 60 ps at TT | 30.3 ps (72.1 ps on grade 21, sign-off 13) | sign-off 14 `clocks` | closed |
| Static IR drop | at most 2.4% | VDD 1.35%, VDD_SW 1.79%, VSS 2.13% | sign-off 14 `ir` | closed, estimate |
| Outline and pins | release 1.0's | 0 changes | sign-off 14 `frozen` | closed |
| Idle standard-cell power | at most 15% | 14.6% (2.329 against 16.001 mW) | `make g1200-checks` | closed |
| SLVT share | at most 28% | 6.77% (3,692 cells) | `make g1200-checks` | closed |
| SRAM inputs, raw clamp term | met | worst macro input +6.1 ps, raw clamp term +37.3 ps at SS in the flow | `make g1200-paths` | closed |
| Own checks | pass on the final netlist and layout | all pass (check-floorplan, bumps, scan-isolation, the netlist checks, region-x, region-scan, capture-x, capture-proof, clamp-hazard, idle power, layout figures, leakage) | `make g1200-signoff-build` | closed |
| Hand-off views | read back | 53 passed, no listed miss | `make g1200-handoff` | closed |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30 and 20 of 20 (survivor `~writeback_busy`) | sign-off 14 | closed |
| Power at SS | recorded | 95.7 mW | sign-off 14 | recorded, estimate |

## Release 1.1 against its targets

From sign-off 11 (`signoff run signoff/nbu_eco1.toml --record`, working tree
of commit 3c03cda, layout 05) and the own checks on the same layout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | closed |
| Release run | `--release` | SIGNOFF PASS, 31 passed, faults 12 of 12, record 23 of 23 (working tree of 2b9b3ed) | closed |
| Setup at 909 ps, SS | not negative | +28.9 ps func, +35.3 ps func_swoff, +5.48 ns shift | closed |
| Hold at FF | not negative, 6 ps left | +6.5 ps shift, +8.9 ps func | closed |
| Port register skew | at most 45.45 ps | 43.8 ps | closed |
| Static IR drop | at most 2.4% | VDD 1.42%, VDD_SW 1.64%, VSS 1.96% | closed, estimate |
| Idle standard-cell power | at most 15% | 14.3% (2.117 against 14.817 mW) | closed |
| SLVT share | at most 28% | 2.78% (1,488 cells) | closed |
| Forward latency | at most 4 cycles | 4, the locked testbench and the mend bench | closed |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30 and 20 of 20 with the extra benches (survivors `~writeback_busy` and `main_free` in `save_next`, which the mend bench's `lock` run added after sign-off 11 catches) | closed |
| Own checks, mend benches | pass | all pass | closed |
| Hand-off views | read back | 53 passed, no listed miss | closed |
| Power at SS | recorded | 87.9 mW | recorded, estimate |

## Open items and known weaknesses

- `make signoff` ran in a clean clone of ded898d in its three steps, one
  by one (the build, the sign-off of the three configurations, each
  SIGNOFF PASS, and the hand-off reports), with release 2.0's release run
  and `make g1200-slacks` between them ([runs/eco-03.rst](runs/eco-03.rst)).
  It was not run as one command. `.ci/run` passed in a fresh clone with an
  empty HOME on commit a174d98 (19 passed, about 12 minutes); that clone had
  no lock beside it, so the sign-off command's lock comparison was not
  applicable there (the step `signoff lock` passed).
- The grade's LVT and SLVT cells add 0.41 mW of leakage at SS (grade 22,
  `make g1200-leakage`), over the budget of about 0.35 mW that the
  specification derives from the idle limit; the idle share itself measures
  14.6% against 15%. With the routed setup margin at 6 ps the leakage
  recovery gave nothing back at any margin that it tried.
- A beat held for the stager's slot check still lets the next beat into the
  skid register. No fetch or candidate can wait for that beat's word while
  the next CTU is being built; this rests on the build order and was not
  simulated with a waiting port.
- A refused BIST start drops every ready for one cycle (documented).
- The mend benches have no reference model, use CTUs (0,0) and (1,0), apply
  no `rsp_ready` back-pressure in the late-word runs, and QUEUE_DEPTH 1
  cannot be set by a bench.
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
| `make eco1-tree`, `make eco1`, `make eco1-handoff`, `make eco1-checks`, `make eco1-mend-bench` | release 1.1: the patched copy, its layout to the GDS and picture, the views with their read-back, the own checks, and the bench of each mend on the RTL before and after ECO 2 and ECO 3, in `build/eco1` |
| `make g1200-tree` | the copy of the tree with ECO 1's patches, then ECO 2's and ECO 3's, then the grade's own in `build/g1200/src`, and its design file `build/g1200/design.json`; the build stops on a patch that does not apply |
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
