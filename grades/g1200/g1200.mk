# Release 2.0: the 1.2 GHz grade, a new layout of release 1.1 in the same slot

G1200 := $(BUILD)/g1200
G1200_TREE := $(G1200)/src
G1200_PNR := $(G1200)/pnr

.PHONY: g1200 g1200-tree g1200-synth g1200-equiv g1200-equiv-place g1200-floorplan g1200-place g1200-report g1200-cts g1200-groute \
	g1200-route g1200-eco g1200-final g1200-gds g1200-picture g1200-check-floorplan g1200-bumps \
	g1200-check g1200-checks g1200-handoff g1200-leakage g1200-paths g1200-slacks g1200-signoff-build g1200-handoff-reports

# Copy the tree and apply release 1.1's patches (ECO 1's, ECO 2's, then
# ECO 3's), then the grade's, in order
# The copy holds what synthesis, the layout scripts, the testbench and the
# project's own checks read, so that a make inside it sees release 2.0, and
# the spare-gate script that the grade's settings name. Its paths stay
# relative, so build/g1200/design.json names them again from the project's
# root for the sign-off command.
g1200_copied := $(eco1_copied) grades/g1200/spares.tcl grades/g1200/vt_policy.tcl grades/g1200/last_fixes.tcl
g1200_own_patches := grades/g1200/design.patch grades/g1200/constraints.patch grades/g1200/settings.patch
g1200_patches := $(release11_patches) $(g1200_own_patches)
g1200_tree_inputs = $(sort $(shell find $(g1200_copied) -type f)) $(g1200_patches) grades/g1200/handoff_misses.txt \
	scripts/tree_design.py

g1200-tree: $(G1200)/design.json

$(G1200)/tree.sum: stamp-force
	$(call content_stamp,$(g1200_tree_inputs),tar patch -p1 $(g1200_patches))

# The copy is built beside the old one and then put in its place, so that a
# run that reads the old copy meanwhile never finds it half written.
$(G1200)/design.json: $(G1200)/tree.sum
	@echo "g1200: copying the tree to $(G1200_TREE)"
	@rm -rf $(G1200_TREE).new $(G1200_TREE).old $@
	@mkdir -p $(G1200_TREE).new
	@tar -c $(g1200_copied) | tar -x -C $(G1200_TREE).new
	@for file in $(g1200_patches); do \
		echo "g1200: applying $$file"; \
		patch -d $(G1200_TREE).new -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < $$file || \
			{ echo "g1200: $$file does not apply to the tree, so the build stops"; exit 1; }; \
	done
	@cp grades/g1200/handoff_misses.txt $(G1200_TREE).new/flow/handoff_misses.txt
	@if [ -d $(G1200_TREE) ]; then mv $(G1200_TREE) $(G1200_TREE).old; fi
	@mv $(G1200_TREE).new $(G1200_TREE)
	@rm -rf $(G1200_TREE).old
	@python3 scripts/tree_design.py $(G1200_TREE) $@

# Run make in the copy, with its own results under build/g1200
# The variables that this make exports name release 1.0's results, so they
# are cleared, and only the thread counts pass, with the grade's own stage
# scripts as inputs of their stages.
g1200_make = cd $(G1200_TREE) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u PNR_RESULTS -u PNR_NETLIST -u PNR_SDC \
	-u HANDOFF_DIR -u HANDOFF_ODB -u HANDOFF_ODB_SPEF -u HANDOFF_PARASITICS -u HANDOFF_CHECK_DIR \
	PNR_PIN_DEF=$(abspath $(PNR_RESULTS))/floorplan.def \
	$(MAKE) --no-print-directory BUILD=.. PNR_THREADS=$(PNR_THREADS) SIM_THREADS=$(SIM_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	FLOORPLAN_HOOKS="flow/pin_copy.tcl $(abspath $(PNR_RESULTS))/floorplan.def" \
	PLACE_HOOKS=grades/g1200/spares.tcl ECO_HOOKS="grades/g1200/vt_policy.tcl grades/g1200/last_fixes.tcl"

# Synthesize to 833 ps, and prove the netlist equal to the patched RTL
g1200-synth: g1200-tree
	@$(g1200_make) synth

g1200-equiv: g1200-tree
	@$(g1200_make) equiv

# Prove the placed netlist, with its chains and spare gates, equal to the RTL
g1200-equiv-place: $(g1200_layout_inputs)
	@$(g1200_make) equiv-place

# The layout stages, with the tree's flow scripts and the grade's settings
# The floorplan copies its pins from release 1.0's floorplan, which is built
# first.
g1200_layout_inputs := g1200-tree $(PNR_RESULTS)/floorplan.odb

g1200-floorplan: $(g1200_layout_inputs)
	@$(g1200_make) floorplan

g1200-place: $(g1200_layout_inputs)
	@$(g1200_make) place

g1200-report: $(g1200_layout_inputs)
	@$(g1200_make) ../pnr/place_timing.rpt

g1200-cts: $(g1200_layout_inputs)
	@$(g1200_make) cts

g1200-groute: $(g1200_layout_inputs)
	@$(g1200_make) groute

g1200-route: $(g1200_layout_inputs)
	@$(g1200_make) route

g1200-eco: $(g1200_layout_inputs)
	@$(g1200_make) eco

g1200-final: $(g1200_layout_inputs)
	@$(g1200_make) final

g1200-gds: $(g1200_layout_inputs)
	@$(g1200_make) gds

g1200-picture: $(g1200_layout_inputs)
	@$(g1200_make) picture

g1200: $(g1200_layout_inputs)
	@$(g1200_make) gds routed-picture

# Compare the bump feed points of the grade's configuration with its floorplan
# The floorplan is read as it stands, so that a damaged copy is judged and
# not built again.
g1200-bumps:
	@test -f $(G1200_PNR)/floorplan.def || { echo "g1200-bumps: no $(G1200_PNR)/floorplan.def, run make g1200-floorplan first"; exit 1; }
	@python3 scripts/bumps.py $(G1200_PNR)/floorplan.def --check signoff/nbu_g1200.toml

# Run the project's own checks in the copy, on the final netlist and layout
# by default: make g1200-check G1200_CHECKS="scan-shift xcheck" G1200_CHECK_RESULTS=checks
# The capture proof holds pwr_sw_iso at 0 and at 1 unless G1200_CAPTURE_PROOF_HELD
# names one.
G1200_NETLIST_CHECKS = scan-shift xcheck netlist-bench region-x region-scan capture-x capture-proof clamp-hazard
G1200_LAYOUT_CHECKS = idle-power layout-figures
G1200_CHECKS ?= $(G1200_NETLIST_CHECKS) $(G1200_LAYOUT_CHECKS)
G1200_CHECK_RESULTS ?= checks-final
G1200_CHECK_NETLIST ?= pnr/final.v
G1200_CAPTURE_PROOF_HELD ?= 0 1
g1200-check:
	@test -f $(G1200)/design.json || { echo "g1200-check: no patched tree in $(G1200_TREE), run make g1200-tree first"; exit 1; }
	@$(g1200_make) CHECK_NETLIST=../$(G1200_CHECK_NETLIST) CHECK_LAYOUT=../pnr/final.def CHECK_RESULTS=../$(G1200_CHECK_RESULTS) \
		CAPTURE_PROOF_HELD="$(G1200_CAPTURE_PROOF_HELD)" $(G1200_CHECKS)

# Check the clamp instances around the region run on the patched RTL, then
# the final netlist and layout
g1200-checks: g1200-tree
	@$(g1200_make) scan-isolation
	@$(MAKE) --no-print-directory g1200-check

# Hold the placed design to the floorplan and scan targets, with its report
# in a folder of its own when asked (G1200_FLOORPLAN_CHECK=faults/check_floorplan)
# The layout stages are left as they are, because make would otherwise run
# them again wherever their stamps differ from the flow files.
G1200_FLOORPLAN_CHECK ?= pnr
g1200-check-floorplan:
	@test -f $(G1200)/design.json || { echo "g1200-check-floorplan: no patched tree in $(G1200_TREE), run make g1200-tree first"; exit 1; }
	@$(g1200_make) PNR_RESULTS=../$(G1200_FLOORPLAN_CHECK) -o ../$(G1200_FLOORPLAN_CHECK)/place.odb \
		CHECK_DB=../pnr/place.odb CHECK_FLOORPLAN_DEF=../pnr/floorplan.def check-floorplan

# Write the hand-off views in the copy and read them back
g1200-handoff: g1200
	@$(g1200_make) handoff handoff-check

# Compare every endpoint's slack with release 1.1's, timed at 909 ps with
# its own constraints and at 833 ps with the grade's, in histograms and end
# by end
g1200-slacks: $(G1200_PNR)/slacks.txt

$(G1200_PNR)/slacks.txt: $(G1200_PNR)/final.def $(ECO1_PNR)/final.def scripts/endpoint_slacks.tcl scripts/slack_compare.py \
		scripts/slack_histogram.py
	@echo "g1200 slacks: timing release 1.1 at 909 and 833 ps, and the grade"
	@cd $(ECO1_TREE) && SLACKS_DB=../pnr/final.odb SLACKS_SPEF=../pnr/final.spef SLACKS_OUT=$(abspath $(G1200_PNR))/slacks_1.1.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > $(abspath $(G1200_PNR))/slacks_1.1.log 2>&1 || { tail -n 5 $(abspath $(G1200_PNR))/slacks_1.1.log; exit 1; }
	@cd $(G1200_TREE) && SLACKS_DB=$(abspath $(ECO1_PNR))/final.odb SLACKS_SPEF=$(abspath $(ECO1_PNR))/final.spef \
		SLACKS_OUT=../pnr/slacks_1.1_833.tsv $(PNR) scripts/endpoint_slacks.tcl > ../pnr/slacks_1.1_833.log 2>&1 || \
		{ tail -n 5 ../pnr/slacks_1.1_833.log; exit 1; }
	@cd $(G1200_TREE) && SLACKS_DB=../pnr/final.odb SLACKS_SPEF=../pnr/final.spef SLACKS_OUT=../pnr/slacks_final.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > ../pnr/slacks_final.log 2>&1 || { tail -n 5 ../pnr/slacks_final.log; exit 1; }
	@{ for check in setup hold; do \
		python3 scripts/slack_histogram.py --mode func --check $$check "1.1 at 909 ps=$(G1200_PNR)/slacks_1.1.tsv" \
			"1.1 at 833 ps=$(G1200_PNR)/slacks_1.1_833.tsv" "2.0 at 833 ps=$(G1200_PNR)/slacks_final.tsv" || exit 1; echo; \
	done; python3 scripts/slack_compare.py $(G1200_PNR)/slacks_1.1.tsv $(G1200_PNR)/slacks_final.tsv --worst 20; } > $@.new
	@mv $@.new $@
	@cat $@

# Measure the leakage by threshold flavour at SS, against the grade's budget
# of about 0.35 mW added by LVT and SLVT
g1200-leakage: $(G1200_PNR)/leakage.tsv

$(G1200_PNR)/leakage.tsv: $(G1200_PNR)/final.def grades/g1200/leakage.tcl
	@echo "g1200 leakage: measuring $(G1200_PNR)/final.odb"
	@cd $(G1200_TREE) && LEAKAGE_DB=../pnr/final.odb LEAKAGE_OUT=../pnr/leakage.tsv.new \
		$(PNR) $(CURDIR)/grades/g1200/leakage.tcl > ../pnr/leakage.log 2>&1 || { tail -n 5 ../pnr/leakage.log; exit 1; }
	@mv $@.new $@
	@grep '^leakage:' $(G1200_PNR)/leakage.log

# Time the grade's two hard path classes on the routed wires: every SRAM's
# input pins, and the raw clamp term to the engine 4 to 7 outputs
g1200-paths: $(G1200_PNR)/path_classes.txt

$(G1200_PNR)/path_classes.txt: $(G1200_PNR)/final.def grades/g1200/path_classes.tcl
	@echo "g1200 paths: timing $(G1200_PNR)/final.odb"
	@cd $(G1200_TREE) && PATHS_DB=../pnr/final.odb PATHS_SPEF=../pnr/final.spef \
		$(PNR) $(CURDIR)/grades/g1200/path_classes.tcl > ../pnr/path_classes.log 2>&1 || { tail -n 5 ../pnr/path_classes.log; exit 1; }
	@grep -E '^(path-classes|macro|u_)' $(G1200_PNR)/path_classes.log > $@.new
	@mv $@.new $@
	@cat $@

# Build the grade to its hand-off views and run its own checks
g1200-signoff-build: g1200
	@$(MAKE) --no-print-directory g1200-handoff g1200-check-floorplan g1200-bumps g1200-checks g1200-leakage g1200-paths

# Copy the grade's sign-off reports into its hand-off
g1200-handoff-reports:
	@$(g1200_make) SIGNOFF_DIR=$(abspath $(BUILD))/signoff/nbu_g1200 handoff-reports
