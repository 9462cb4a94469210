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

*Release 1.1, 260.82 x 173.88 um: signals on M2 to M7, the switched region
on the east side. Drawn by `make eco1` (`build/eco1/pnr/routed.png`, the same
file since commit ea26eae).*

## Releases

Release 1.1 is the one to integrate. In scan mode its clamps follow
`pwr_sw_iso`, so the block can be scan tested with `VDD_SW` off; in
functional use it behaves as release 1.0. It is ECO 1 on the routed layout
of release 1.0, kept as the introduction of the specification describes:
the tree is release 1.0, and release 1.1 is a set of patches (`eco/eco1/`,
`tools/synth_eco1.patch`) applied to a copy of the tree in `build/eco1/src`,
with the ECO stage run on the tree's own routed database and its own
sign-off configuration, `signoff/nbu_eco1.toml`.

| Release | Configuration | Final DEF, GDS (md5) | State |
|---|---|---|---|
| 1.0 | `signoff/nbu.toml` | 0a12bec9..., 98f0c4dd... | signed off: SIGNOFF PASS in `make signoff` and with `--release` |
| 1.1 | `signoff/nbu_eco1.toml` | d0791c9d..., a97528ec... | signed off: SIGNOFF PASS with `--release`, and in the sign-off step of `make signoff`, run again alone |

Both releases are signed off from commit 913ddef, in one clean clone of it
with `build/` an empty link (`runs/eco-01.rst`, section Clean clone of the
release commit). `make signoff` rebuilt both layouts with their released
checksums, passed every own check on both, and gave SIGNOFF PASS on `nbu`
(29 passed, record 23 of 23). Its run of `nbu_eco1` was stopped by the
kernel for want of memory, while checks run by hand shared the machine;
that step alone (`make signoff-run-nbu_eco1`) then gave SIGNOFF PASS, 30
passed, record 23 of 23. The release runs in the same clone gave SIGNOFF PASS on both:
`nbu_eco1` 31 passed with all 12 planted faults caught, `nbu` 30 passed with
all 9, each with the record compared (23 of 23). Sign-off 07 (both
configurations with `--record`, in the working tree of commit a7e01b7) made
the record. The run records are `runs/eco-01.rst` (section Release 1.1 kept
as ECO 1) and `runs/README.rst`.

## Release 1.1 against its targets

The SRAM timing rests on the kit's typical-only views, derated by 10%, so
every figure that involves a macro is an estimate, and so are power and IR
drop, which take the SRAM power from the specification's table.

Figures come from the release run of `signoff/nbu_eco1.toml` in the clean
clone of commit 913ddef, and the own checks from `make signoff` in the same
clone, unless another run is named. Sign-off 07 (commit a7e01b7) and sign-off
06 (commit ea26eae, the same layout) gave the same figures.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | release run | closed |
| Release run | SIGNOFF PASS with `--release`, from a clean clone | SIGNOFF PASS: 31 passed, `faults` 12 of 12, record 23 of 23 (release 1.0: 30 passed, 9 of 9) | release runs | closed |
| The ECO keeps the 1.0 layout | `[frozen]` from the 1.0 DEF; no cell moved or resized, at most 24 added, 20 removed, 60 nets rerouted | passes; 18 added, 16 removed, 0 moved, 0 resized, 40 nets rerouted | release run `frozen`, `goals` | closed |
| Both layouts unchanged by the new form | release 1.0's final DEF 0a12bec9..., release 1.1's DEF d0791c9d... and GDS a97528ec... | the same sums from an empty `build/`, and 98f0c4dd... for release 1.0's GDS as released | `make signoff` in the clean clone | closed |
| Clamps hold in scan mode, RTL | clamp outputs checked for both values of `pwr_sw_iso` and the exit from scan mode with `VDD_SW` off | 12 of 12 runs and the stuck-cell bench pass; on release 1.0's RTL the region run fails on the clamp check | release run `bench`; the same bench on the 1.0 RTL (`runs/eco-01.rst`) | closed |
| Region-off scan at gate level | passes on 1.1, fails on 1.0 | passes with the 11,996 `VDD_SW` cells of the power netlist forced off; on the 1.0 netlist 1,127 clamp outputs open and 1,068 always-on flops unknown | `make eco1-checks`; `make region-scan` on the 1.0 netlist, a7e01b7 (`runs/eco-01.rst`) | closed |
| Capture proof, `pwr_sw_iso` held at 0 and at 1 | both pass on 1.1; at 1 fails on 1.0 | both pass; on the 1.0 netlist at 1, 2,108 inputs outside the region reached from `VDD_SW` cells | `make eco1-checks`; the proof at 1 on the 1.0 netlist, a7e01b7 | closed |
| Clamp enables hold while `scan_mode` changes | constant with `scan_mode` unknown while both sources agree | all 1,127 enables constant | `make clamp-hazard` | closed (ternary simulation) |
| Testbench on the netlists | every run passes from three random starts and from all ones | 24 of 24; on release 1.0's synthesized netlist the region run fails | release run `gatesim`; `runs/eco-01.rst` | closed |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 20 of 20 | release run | closed, one survivor listed |
| Context words per 1,000 cycles, eight ports streaming | at least 950 | 985 | release run `bench`, run workload | closed |
| Group 0 words per 1,000 cycles, region isolated | at least 950 | 984 | run region | closed |
| Request to data, writeback to waiting port | at most 4 cycles each | 4 and 4 | runs latency and late | closed |
| Setup at 1.1 GHz, SS, 5% OCV | slack not negative in every mode | +7.3 ps func (`rst_n`'s asynchronous bound), +16.4 ps func_swoff, +5.47 ns shift | release run `slack` | closed (SRAM paths are estimates) |
| Hold at FF | slack not negative in every mode | +10.3 ps func and func_swoff, +9.5 ps shift | release run `slack` | closed, 6 ps left for flat timing |
| Port budgets and clocks | budgets from the registers' mean arrival; port register skew within 45.5 ps | met; latency 379 ps at SS, skew 48.2 ps, port register skew 27.5 ps | release run `clocks` | closed |
| Static IR drop | at most 2.4% at the workload's power | VDD 1.40%, VDD_SW 1.69%, VSS 1.95% | release run `ir` | closed, estimate |
| Power at SS, workload run | recorded | 87.7 mW (73.0 mW of it in the macros) | release run `power` | recorded, estimate |
| Idle standard-cell power | at most 15% of full load | 12.9% (1.88 against 14.56 mW at SS) | `make idle-power` | closed |
| SLVT share, utilization | at most 28%; 53% at the floorplan | 0%; 53.7% at the floorplan, 56.5% routed | `make layout-figures`, release run | closed |
| Instances | about 48,000 | 43,202 synthesized, 54,306 placed (no taps or fillers) | release run | recorded |
| Scan | 16 chains, none crossing the region, every chain shifts | 5 region chains of 565 flops, 11 of 619 to 620; 16 of 16 shift | floorplan check, `make eco1-checks` | closed |
| No control output unknown after reset; no unknown captured from SRAMs or clamps | none | 30 of 30; none over 64 random captures and proved | `make eco1-checks` | closed |
| Region forced unknown, clamps at 0; BIST on all 13 macros | both pass on the final netlist | pass | `make eco1-checks` | closed |
| DRC, LVS, routing | no violation | 0 router markers, 0 DRC beyond stock markers, LVS clean | release run | closed |
| Equivalence | proved | `equiv` and `rtl` pass, with `scan_mode` free and `scan_en` at 0; against release 1.0's synthesized netlist and RTL both fail | release run; `runs/eco-01.rst` | closed |
| Hand-off views | read back in fresh sessions | 53 passed, no listed miss (release 1.0: 52 passed, 2 listed misses) | `make eco1-handoff` | closed |

## Open items and known weaknesses

- The setup arc of `rst_n` in release 1.0's SS Liberty view reads 0.62 ps
  over the block's own check at 0 ps slew. Output load and the port's bound
  were ruled out, and the cause was not found. It stays a listed miss of
  release 1.0's read-back (`flow/handoff_misses.txt`). On release 1.1 the arc
  reads within 0.03 ps, and its list is empty.
- The clamp gate's freedom from hazards as `scan_mode` changes is proved by
  ternary simulation (`make clamp-hazard`), which assumes that each library
  cell holds its output while one input moves and another controls it. No
  simulation with cell delays was run.
- On a copy of the power netlist with one always-on hold cell moved to
  `VDD_SW`, the capture proof fails, but `region-scan` (four simulated
  captures) passes, because that flop's clock gate stayed closed.
- SRAM timing, power and IR drop are estimates (see above).
- `capture-x` and the netlist checks use random or directed patterns; the
  capture rule itself is proved by `capture-proof`.
- One mutant survives as a listed testbench miss (`~writeback_busy` stuck at
  1 in the idle term), with the reason no test can see it (`doc/spec.rst`).
- 1,362 hold cells remain, 851 on port inputs and 505 on scan hops between
  clock leaves (`runs/hold-01.rst`); 184 of them buy the 6 ps left for flat
  timing at the chip level.
- Sign-off's worst hold at FF differs between the releases on paths that do
  not pass the patch, because the port budgets' reference register moved
  (`runs/eco-01.rst`, section Hold at FF between the releases). The 6 ps
  left for flat timing covers it.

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
| `make signoff` | both releases: release 1.0 from the netlist to the GDS, its hand-off views and their read-back, and its own checks; then release 1.1, the patch, final stage, GDS, hand-off views, read-back and own checks; then `signoff run` on both configurations, one after the other (`SIGNOFF_JOBS=2` runs them side by side, which took up to 46.5 GB of a 47 GB machine), and their reports into each hand-off. `SIGNOFF_ARGS=--record` passes options to the sign-off command, which refuses `--release` together with `--record` |
| `signoff run signoff/nbu.toml --release`, `signoff run signoff/nbu_eco1.toml --release` | each release's whole sign-off with its planted faults (9 and 12) |
| `make synth`, `make floorplan place cts groute route eco final gds` | release 1.0, stage by stage, in `build/synth` and `build/pnr` |
| `make handoff handoff-check` | release 1.0's views in `build/handoff`, read back in fresh sessions |
| `make eco1-tree` | the copy of the tree with release 1.1's patches in `build/eco1/src` and its design file `build/eco1/design.json`; the build stops on a patch that does not apply |
| `make eco1-synth eco1-patch eco1-final eco1` | release 1.1's netlist, the patch on `build/pnr/final.odb`, the final stage, GDS and picture in `build/eco1` |
| `make eco1-handoff`, `make eco1-checks` | release 1.1's views in `build/eco1/handoff` with their read-back; its own checks on its final netlist and layout and the clamp bench on its RTL |
| `make eco1-slacks` | every endpoint's slack in release 1.0 and 1.1, each timed with its own constraints |
| `make scan-shift xcheck netlist-bench region-x capture-x capture-proof`, `make idle-power layout-figures` | the project's own checks on the netlist and layout that `CHECK_NETLIST` and `CHECK_LAYOUT` name (`doc/spec.rst`, section Verification) |
| `make sim`, `make lint`, `make model` | the testbench in the simulator, lint, and the protocol models (outside CI) |
| `.ci/run` | what CI runs on every landing |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking, budgets and the protocol models' results
- [doc/interface.rst](doc/interface.rst): ports, registers, protocol,
  collisions and resets, enough to verify the block from
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and
  the test or run that covers each finding
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the floorplan picture
- [runs/README.rst](runs/README.rst): the runs and their records;
  `runs/eco-01.rst` for release 1.1, `runs/route-11.rst` for release 1.0
