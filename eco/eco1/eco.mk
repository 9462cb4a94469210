# Release 1.1: release 1.0 with the patches of ECO 1, ECO 2 and ECO 3, on a layout of its own

ECO1 := $(BUILD)/eco1
ECO1_TREE := $(ECO1)/src
ECO1_PNR := $(ECO1)/pnr

.PHONY: eco1 eco1-design-rtl-1.0 eco1-design-unmended eco1-tree eco1-synth eco1-equiv eco1-equiv-place eco1-floorplan eco1-place \
	eco1-report eco1-cts eco1-groute eco1-route eco1-eco eco1-final eco1-gds eco1-picture eco1-check-floorplan eco1-handoff \
	eco1-check eco1-checks eco1-mend-bench eco1-mend-bench-eco2 eco1-mend-bench-eco3 eco1-bumps eco1-slacks eco1-handoff-reports eco1-signoff-build

# Copy the tree and apply the patches of ECO 1, ECO 2 and ECO 3, in order
# The copy holds what synthesis, the layout scripts, the testbench and the
# project's own checks read, so that a make inside it sees release 1.1. Its
# paths stay relative, so build/eco1/design.json names them again from the
# project's root for the sign-off command. ECO 1 makes the clamps hold in
# scan mode; ECO 2 mends the BIST start's refusal, the readies' hold and the
# count of region responses at isolation, and gives release 1.1 pins copied
# from release 1.0's floorplan for its new layout; ECO 3 lowers wb_ready for
# the above-left save, so that no beat waits behind it, and takes SRAM clock
# trims back in the routed repair where a macro's read paths need the time.
eco1_copied := Makefile design.json rtl tb model sim upf constraints tools flow scripts tests doc/spec.rst doc/interface.rst
eco1_patches := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/design.patch eco/eco1/upf.patch \
	eco/eco1/constraints.patch tools/synth_eco1.patch
eco2_rtl_patches := eco/eco2/rtl.patch
eco2_patches := $(eco2_rtl_patches) eco/eco2/settings.patch
eco3_rtl_patches := eco/eco3/rtl.patch
eco3_patches := $(eco3_rtl_patches) eco/eco3/settings.patch
release11_patches := $(eco1_patches) $(eco2_patches) $(eco3_patches)
eco1_tree_inputs = $(sort $(shell find $(eco1_copied) -type f)) $(release11_patches) eco/eco1/handoff_misses.txt \
	scripts/tree_design.py

eco1-tree: $(ECO1)/design.json

$(ECO1)/tree.sum: stamp-force
	$(call content_stamp,$(eco1_tree_inputs),tar patch -p1 $(release11_patches))

# The copy is built beside the old one and then put in its place, so that a
# run that reads the old copy meanwhile never finds it half written.
$(ECO1)/design.json: $(ECO1)/tree.sum
	@echo "eco1: copying the tree to $(ECO1_TREE)"
	@rm -rf $(ECO1_TREE).new $(ECO1_TREE).old $@
	@mkdir -p $(ECO1_TREE).new
	@tar -c $(eco1_copied) | tar -x -C $(ECO1_TREE).new
	@for file in $(release11_patches); do \
		echo "eco1: applying $$file"; \
		patch -d $(ECO1_TREE).new -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < $$file || \
			{ echo "eco1: $$file does not apply to the tree, so the build stops"; exit 1; }; \
	done
	@cp eco/eco1/handoff_misses.txt $(ECO1_TREE).new/flow/handoff_misses.txt
	@if [ -d $(ECO1_TREE) ]; then mv $(ECO1_TREE) $(ECO1_TREE).old; fi
	@mv $(ECO1_TREE).new $(ECO1_TREE)
	@rm -rf $(ECO1_TREE).old
	@python3 scripts/tree_design.py $(ECO1_TREE) $@

# Write a design file with the ECO's bench and release 1.0's RTL, on which
# the ECO's bench must fail
eco1-design-rtl-1.0: $(ECO1)/design_rtl_1.0.json
$(ECO1)/design_rtl_1.0.json: $(ECO1)/design.json design.json
	@python3 scripts/tree_design.py $(ECO1_TREE) $@ --rtl-from design.json

# Write a design file with release 1.1's RTL before one mend, on which the
# bench of that mend must fail: the mend's RTL patches are taken back from a
# copy of the patched RTL, in build/eco1/unmended/eco2 for ECO 2 and
# build/eco1/unmended/eco3 for ECO 3
mends := eco2 eco3
eco1-design-unmended: $(foreach mend,$(mends),$(ECO1)/unmended/$(mend)/design.json)

define unmended_design
$(ECO1)/unmended/$(1)/design.json: $(ECO1)/design.json $(2)
	@rm -rf $(ECO1)/unmended/$(1)
	@mkdir -p $(ECO1)/unmended/$(1)
	@cp -r $(ECO1_TREE)/rtl $(ECO1)/unmended/$(1)/rtl
	@for file in $(2); do \
		patch -d $(ECO1)/unmended/$(1) -p1 -R --no-backup-if-mismatch --reject-file=- --quiet < $$$$file || \
			{ echo "eco1: $$$$file does not come out of the patched RTL"; exit 1; }; \
	done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [path.replace(sys.argv[2], sys.argv[3], 1) for path in design["files"]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(ECO1)/design.json $(ECO1_TREE)/rtl/ $(ECO1)/unmended/$(1)/rtl/ $$@
endef
$(eval $(call unmended_design,eco2,$(eco2_rtl_patches)))
$(eval $(call unmended_design,eco3,$(eco3_rtl_patches)))

# Run make in the copy, with its own results under build/eco1
# The variables that this make exports name release 1.0's results, so they
# are cleared, and only the thread counts pass. The floorplan copies its
# pins from release 1.0's floorplan, so that release 1.1 keeps its slot.
eco1_make = cd $(ECO1_TREE) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u PNR_RESULTS -u PNR_NETLIST -u PNR_SDC \
	-u HANDOFF_DIR -u HANDOFF_ODB -u HANDOFF_ODB_SPEF -u HANDOFF_PARASITICS -u HANDOFF_CHECK_DIR \
	PNR_PIN_DEF=$(abspath $(PNR_RESULTS))/floorplan.def \
	$(MAKE) --no-print-directory BUILD=.. PNR_THREADS=$(PNR_THREADS) SIM_THREADS=$(SIM_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	FLOORPLAN_HOOKS="flow/pin_copy.tcl $(abspath $(PNR_RESULTS))/floorplan.def"

# Synthesize the patched RTL with the patched script, and prove the netlist
# equal to the patched RTL
eco1-synth: eco1-tree
	@$(eco1_make) synth

eco1-equiv: eco1-tree
	@$(eco1_make) equiv

# The layout stages, with the tree's flow scripts and settings
# The floorplan copies its pins from release 1.0's floorplan, which is built
# first.
eco1_layout_inputs := eco1-tree $(PNR_RESULTS)/floorplan.odb

# Prove the placed netlist, with its chains, equal to the RTL
eco1-equiv-place: $(eco1_layout_inputs)
	@$(eco1_make) equiv-place

eco1-floorplan: $(eco1_layout_inputs)
	@$(eco1_make) floorplan

eco1-place: $(eco1_layout_inputs)
	@$(eco1_make) place

eco1-report: $(eco1_layout_inputs)
	@$(eco1_make) ../pnr/place_timing.rpt

eco1-cts: $(eco1_layout_inputs)
	@$(eco1_make) cts

eco1-groute: $(eco1_layout_inputs)
	@$(eco1_make) groute

eco1-route: $(eco1_layout_inputs)
	@$(eco1_make) route

eco1-eco: $(eco1_layout_inputs)
	@$(eco1_make) eco

eco1-final: $(eco1_layout_inputs)
	@$(eco1_make) final

eco1-gds: $(eco1_layout_inputs)
	@$(eco1_make) gds

eco1-picture: $(eco1_layout_inputs)
	@$(eco1_make) picture

eco1: $(eco1_layout_inputs)
	@$(eco1_make) gds routed-picture

# Write the hand-off views in the copy and read them back
eco1-handoff: eco1
	@$(eco1_make) handoff handoff-check

# Hold the placed design to the floorplan and scan targets, with its report
# in a folder of its own when asked (ECO1_FLOORPLAN_CHECK=faults/check_floorplan)
# The layout stages are left as they are, because make would otherwise run
# them again wherever their stamps differ from the flow files.
ECO1_FLOORPLAN_CHECK ?= pnr
eco1-check-floorplan:
	@test -f $(ECO1)/design.json || { echo "eco1-check-floorplan: no patched tree in $(ECO1_TREE), run make eco1-tree first"; exit 1; }
	@$(eco1_make) PNR_RESULTS=../$(ECO1_FLOORPLAN_CHECK) -o ../$(ECO1_FLOORPLAN_CHECK)/place.odb \
		CHECK_DB=../pnr/place.odb CHECK_FLOORPLAN_DEF=../pnr/floorplan.def check-floorplan

# Run the bench of each mend in the copy on release 1.1's RTL, where every
# run must pass, and on the RTL before that mend, where each run of a fault
# must fail on the check of that fault. A mend names its bench's top and
# file, and its runs as run:check pairs. A check of - marks a run that checks
# what the RTL did before too, and a comma joins a run's further plusargs
# (random,seed=1 runs +test=random +seed=1).
comma := ,
# ECO 2: the BIST start against transfers and across rst_n, the count of
# region responses at isolation, and the clear written with a start
mend_bench_eco2 := start_count_tb tests/cases/start_count_tb.sv
mend_runs_eco2 := start_command:start_collision start_port:start_collision reset:reset_start count:response_count clear:-
# ECO 3: late words whose beats follow bottom-row group 15, parked fetches and
# candidates on them, and wb_ready at the save, also behind a slot check
mend_bench_eco3 := late_word_tb tests/cases/late_word_tb.sv
mend_runs_eco3 := forward:forward_latency verdict:candidate_verdict ready:ready_drop random,seed=1:forward_latency \
	random,seed=2:forward_latency lock:lock_drop

mend_bench_design = python3 scripts/bench_design.py $(ECO1_TREE)/design.json $(ECO1)/mend_bench/$(1)/$(2).json \
	--top $(word 1,$(mend_bench_$(1))) --file $(word 2,$(mend_bench_$(1))) \
	$(foreach run,$(mend_runs_$(1)),--plusargs "+test=$(subst $(comma), +,$(firstword $(subst :, ,$(run))))") $(3)

define mend_bench
eco1-mend-bench-$(1): $(ECO1)/unmended/$(1)/design.json
	@mkdir -p $(ECO1)/mend_bench/$(1)
	@$$(call mend_bench_design,$(1),mended)
	@$$(call mend_bench_design,$(1),unmended,--rtl-dir ../unmended/$(1)/rtl)
	@echo "mend-bench $(1): release 1.1's RTL"
	@$$(eco1_make) DESIGN_JSON=../mend_bench/$(1)/mended.json BUILD=../mend_bench/$(1)/mended sim
	@grep -h "^FIGURE" $(ECO1)/mend_bench/$(1)/mended/sim/run_*.log | sort | uniq | sed "s/^/mend-bench $(1): /"
	@echo "mend-bench $(1): the RTL before the mend, where every run of a fault must fail"
	@if $$(eco1_make) DESIGN_JSON=../mend_bench/$(1)/unmended.json BUILD=../mend_bench/$(1)/unmended sim \
			> $(abspath $(ECO1))/mend_bench/$(1)/unmended.log 2>&1; then \
		echo "mend-bench $(1): FAIL: every run passed on the RTL before the mend"; exit 1; fi
	@number=0; missed=0; for pair in $(mend_runs_$(1)); do \
		number=$$$$((number + 1)); run=$$$${pair%%:*}; check=$$$${pair#*:}; \
		test "$$$$check" = - && continue; \
		log=$(ECO1)/mend_bench/$(1)/unmended/sim/run_$$$$number.log; \
		if grep -q "^BENCH FAIL: $$$$check:" $$$$log; then \
			echo "mend-bench $(1): $$$$run fails before the mend: $$$$(grep -m 1 "^BENCH FAIL: $$$$check:" $$$$log | cut -c 1-150)"; \
		else echo "mend-bench $(1): $$$$run shows no failure of $$$$check before the mend, see $$$$log"; missed=$$$$((missed + 1)); fi; \
	done; \
	test $$$$missed -eq 0 || { echo "mend-bench $(1): FAIL"; exit 1; }
	@echo "mend-bench $(1): PASS"
endef
$(foreach mend,$(mends),$(eval $(call mend_bench,$(mend))))

eco1-mend-bench: $(foreach mend,$(mends),eco1-mend-bench-$(mend))

# Run the project's own checks in the copy, on the final netlist and layout
# by default: make eco1-check ECO1_CHECKS="scan-shift xcheck" ECO1_CHECK_RESULTS=checks
ECO1_NETLIST_CHECKS = scan-shift xcheck netlist-bench region-x region-scan capture-x capture-proof clamp-hazard
ECO1_LAYOUT_CHECKS = idle-power layout-figures
ECO1_CHECKS ?= $(ECO1_NETLIST_CHECKS) $(ECO1_LAYOUT_CHECKS)
ECO1_CHECK_RESULTS ?= checks-final
eco1-check:
	@test -f $(ECO1)/design.json || { echo "eco1-check: no patched tree in $(ECO1_TREE), run make eco1-tree first"; exit 1; }
	@$(eco1_make) CHECK_NETLIST=../pnr/final.v CHECK_LAYOUT=../pnr/final.def CHECK_RESULTS=../$(ECO1_CHECK_RESULTS) \
		$(ECO1_CHECKS)

# Check the clamp instances around the region run on the patched RTL
eco1-checks: eco1-tree
	@$(eco1_make) scan-isolation
	@$(MAKE) --no-print-directory eco1-check

# Compare the bump feed points of release 1.1's configuration with its floorplan
# The floorplan is read as it stands, so that a damaged copy is judged and
# not built again.
eco1-bumps:
	@test -f $(ECO1_PNR)/floorplan.def || { echo "eco1-bumps: no $(ECO1_PNR)/floorplan.def, run make eco1-floorplan first"; exit 1; }
	@python3 scripts/bumps.py $(ECO1_PNR)/floorplan.def --check signoff/nbu_eco1.toml

# Compare every endpoint's slack with release 1.0, in every mode, each
# release with its own constraints
eco1-slacks: $(ECO1_PNR)/slacks.txt

$(ECO1_PNR)/slacks.txt: $(ECO1_PNR)/final.def $(PNR_RESULTS)/final.def scripts/endpoint_slacks.tcl scripts/slack_compare.py
	@echo "eco1 slacks: timing release 1.0 and release 1.1"
	@SLACKS_DB=$(PNR_RESULTS)/final.odb SLACKS_SPEF=$(PNR_RESULTS)/final.spef SLACKS_OUT=$(ECO1_PNR)/slacks_1.0.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > $(ECO1_PNR)/slacks_1.0.log 2>&1 || { tail -n 5 $(ECO1_PNR)/slacks_1.0.log; exit 1; }
	@cd $(ECO1_TREE) && SLACKS_DB=../pnr/final.odb SLACKS_SPEF=../pnr/final.spef SLACKS_OUT=../pnr/slacks_final.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > ../pnr/slacks_final.log 2>&1 || { tail -n 5 ../pnr/slacks_final.log; exit 1; }
	@python3 scripts/slack_compare.py $(ECO1_PNR)/slacks_1.0.tsv $(ECO1_PNR)/slacks_final.tsv --worst 20 > $@.new
	@mv $@.new $@
	@cat $@

# Build release 1.1 to its hand-off views and run its own checks
eco1-signoff-build: eco1
	@$(MAKE) --no-print-directory eco1-handoff eco1-check-floorplan eco1-bumps eco1-checks

# Copy release 1.1's sign-off reports into its hand-off
eco1-handoff-reports:
	@$(eco1_make) SIGNOFF_DIR=$(abspath $(BUILD))/signoff/nbu_eco1 handoff-reports
