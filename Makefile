# Lepidolite-NBU build

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

.DEFAULT_GOAL := synth
.PHONY: lint synth equiv equiv-place sim model floorplan place stamp-force

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include model/murphi/model.mk
-include scripts/checks.mk

RTL := $(sort $(wildcard rtl/*.v))
SDC := $(sort $(wildcard constraints/*.sdc))
MACRO_MODELS := $(sort $(wildcard sim/*.v))

# Write a stage's content stamp
# The stamp holds the sums of the stage's inputs and its command, and is
# rewritten only when they change, so that a stage runs again on new content
# and never on a new date alone. $(call content_stamp,INPUTS,COMMAND)
# Each make writes the new stamp under a name of its own, because the
# layouts of the releases run side by side and share release 1.0's stamps.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1) /dev/null; echo '$(2)'; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

stamp-force:

# Lint
lint_inputs := $(RTL) $(MACRO_MODELS) tools/lint.sh
lint: $(BUILD)/lint/lint.log

$(BUILD)/lint/inputs.sum: stamp-force
	$(call content_stamp,$(lint_inputs),$(LINT_RUN) $(TOOL_VERSIONS))

$(BUILD)/lint/lint.log: $(BUILD)/lint/inputs.sum
	@echo "lint: $(words $(RTL)) RTL files"
	@$(LINT_RUN) $(@D) $(RTL) > $@.new 2>&1 || { cat $@.new; echo "lint: failed"; exit 1; }
	@mv $@.new $@
	@grep '^lint:' $@

# Synthesis
synth_inputs := $(RTL) $(SDC) tools/synth.tcl
synth: $(BUILD)/synth/nbu_top.v

$(BUILD)/synth/inputs.sum: stamp-force
	$(call content_stamp,$(synth_inputs),$(SYNTH_RUN) $(TOOL_VERSIONS))

$(BUILD)/synth/nbu_top.v: $(BUILD)/synth/inputs.sum
	@echo "synth: $(words $(RTL)) RTL files on $(SYNTH_THREADS) threads"
	@rm -f $@
	@$(SYNTH_RUN) $(@D) $(SYNTH_THREADS) $(RTL) > $(@D)/synth.log 2>&1 || \
		{ tail -n 30 $(@D)/synth.log; echo "synth: failed, see $(@D)/synth.log"; exit 1; }
	@if grep -E '$(SYNTH_LOG_ERRORS)' $(@D)/synth.log; then \
		rm -f $@; echo "synth: constraints not taken, see $(@D)/synth.log"; exit 1; fi
	@grep '^synth:' $(@D)/synth.log
	@grep '$(SYNTH_LOG_SUMMARY)' $(@D)/synth.log
	@cat $(@D)/cell_counts.txt

# Equivalence of the synthesized and the placed netlist with the RTL
# The placed netlist carries the stitched chains, so its scan outputs are
# left out and scan_en is held low.
equiv: $(BUILD)/equiv/equivalent
equiv-place: $(BUILD)/equiv-place/equivalent

$(BUILD)/equiv/equivalent: $(BUILD)/synth/nbu_top.v
	@rm -f $@
	@$(EQUIV_RUN) $< $(BUILD)/synth $(@D)
	@touch $@

$(BUILD)/pnr/place.v: $(BUILD)/pnr/place.odb
	@test -f $@

$(BUILD)/equiv-place/equivalent: $(BUILD)/pnr/place.v $(BUILD)/synth/nbu_top.v
	@rm -f $@
	@$(EQUIV_RUN) $< $(BUILD)/synth $(@D) scan
	@touch $@

# Testbench runs in Verilator, as design.json lists them
DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
BENCH_TOP = $(call design_field,d["bench"]["top"])
DESIGN_FILES = $(call design_field," ".join(d["files"]))
BENCH_SOURCES = $(call design_field," ".join(d["bench"]["files"]))
BENCH_FILES = $(DESIGN_FILES) $(filter-out $(DESIGN_FILES),$(MACRO_MODELS)) $(BENCH_SOURCES)
KIT_MODELS = $(BUILD)/sim/kit_cells.v
BENCH_INCLUDES = $(call design_field," ".join("+incdir+" + i for i in d["inc"] + d["bench"]["inc"]))
BENCH_PERIOD = $(call design_field,d["clocks"][0]["period_ns"])
sim_inputs = $(DESIGN_JSON) $(BENCH_FILES) $(wildcard tb/*.svh) tools/kit_models.sh
sim: $(BUILD)/sim/runs.log

$(BUILD)/sim/inputs.sum: stamp-force
	@test -f $(DESIGN_JSON) || { echo "sim: $(DESIGN_JSON) is missing"; exit 1; }
	$(call content_stamp,$(sim_inputs),$(call sim_build,FOLDER,$(BENCH_TOP),$(BENCH_INCLUDES)) $(TOOL_VERSIONS))

$(BUILD)/sim/bench: $(BUILD)/sim/inputs.sum
	@echo "sim: building $(BENCH_TOP) from $(words $(BENCH_FILES)) files"
	@rm -rf $(@D)/obj $@
	@$(KIT_MODELS_RUN) $(KIT_MODELS) $(DESIGN_FILES)
	@$(call sim_build,$(@D)/obj,$(BENCH_TOP),$(BENCH_INCLUDES) $(KIT_MODELS) $(BENCH_FILES)) > $(@D)/build.log 2>&1 || \
		{ tail -n 30 $(@D)/build.log; echo "sim: build failed, see $(@D)/build.log"; exit 1; }
	@ln -sfn obj/$(BENCH_TOP) $@

# Run every plusargs entry with the first clock's period last, as sign-off does
# A run passes when its last line, ahead of the simulator's closing report,
# is BENCH PASS.
$(BUILD)/sim/runs.log: $(BUILD)/sim/bench
	@rm -f $@
	@python3 -c 'import json; [print(a) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(@D)/plusargs.txt
	@passed=0; failed=0; number=0; \
	while read -r args; do \
		number=$$((number + 1)); \
		log=$(@D)/run_$$number.log; \
		echo "sim: run $$number, $$args"; \
		$(@D)/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "sim: run $$number passed"; \
		else \
			failed=$$((failed + 1)); tail -n 5 $$log; echo "sim: run $$number failed, see $$log"; \
		fi; \
		echo "$$number $$args: $$last" >> $@.new; \
	done < $(@D)/plusargs.txt; \
	echo "sim: $$passed passed, $$failed failed"; \
	test $$number -gt 0 || { echo "sim: design.json lists no run"; exit 1; }; \
	test $$failed -eq 0 && mv $@.new $@

# Check every clamp instance around the region run, four-state
# The bench reaches inside the design, so it runs on the RTL only.
.PHONY: scan-isolation
scan-isolation: $(BUILD)/sim/inputs.sum
	@mkdir -p $(BUILD)/scan_isolation
	@$(KIT_MODELS_RUN) $(BUILD)/scan_isolation/kit_cells.v $(DESIGN_FILES) > /dev/null
	@{ echo "$(BENCH_INCLUDES)" | tr ' ' '\n'; echo $(BUILD)/scan_isolation/kit_cells.v; \
		for file in $(BENCH_FILES) tests/cases/scan_isolation_tb.sv; do echo $$file; done; } > $(BUILD)/scan_isolation/run.f
	@echo "scan-isolation: region run with every clamp instance checked"
	@$(call sim_gate,$(BUILD)/scan_isolation/run.f,scan_isolation_tb,1) +test=region +period_ns=$(BENCH_PERIOD) \
		> $(BUILD)/scan_isolation/run.log 2>&1 < /dev/null; \
		grep -E '^\[[0-9]+\] scan-isolation' $(BUILD)/scan_isolation/run.log | tail -n 4; \
		if grep -q '^BENCH PASS' $(BUILD)/scan_isolation/run.log && ! grep -q 'BENCH FAIL' $(BUILD)/scan_isolation/run.log; then \
			echo "scan-isolation: PASS"; else tail -n 5 $(BUILD)/scan_isolation/run.log; echo "scan-isolation: FAIL"; exit 1; fi

# Release 1.1: release 1.0 with the patches of ECO 1 and ECO 2, on a layout of its own
-include eco/eco1/eco.mk

# Release 2.0, the 1.2 GHz grade: release 1.1 on a new layout in the same slot
-include grades/g1200/g1200.mk

# Stages that other includes provide
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: flow/flow.mk is missing"; exit 1
endif

# Whole sign-off from a clean checkout
# Release 1.0 to the GDS and the hand-off views with their read-back, and
# the project's own checks that apply to it on its final netlist and layout;
# then the same for release 1.1 and for release 2.0, the grade, each a new
# layout of its patched RTL in release 1.0's slot; then the sign-off command on the three
# configurations, and their reports into each hand-off. Release 1.0 opens
# every clamp in scan mode, so the checks of scan with the region off
# (region-scan, the capture proof with pwr_sw_iso at 1, clamp-hazard and
# scan-isolation) belong to releases 1.1 and 2.0.
SIGNOFF_NETLIST_CHECKS = scan-shift xcheck netlist-bench region-x capture-x capture-proof
SIGNOFF_LAYOUT_CHECKS = idle-power layout-figures
SIGNOFF_CONFIGURATIONS = nbu nbu_eco1 nbu_g1200
SIGNOFF_ARGS ?=

# Run the configurations one at a time unless asked
# Two sign-off runs side by side took up to 46.5 GB of a 47 GB machine, and
# the kernel stopped one of them for want of memory when other jobs ran too.
SIGNOFF_JOBS ?= 1
.PHONY: signoff signoff-build signoff-runs $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS))
signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-runs
	@$(MAKE) --no-print-directory handoff-reports eco1-handoff-reports g1200-handoff-reports

signoff-build:
	@$(MAKE) --no-print-directory check-floorplan bumps gds routed-picture handoff handoff-check
	@$(MAKE) --no-print-directory CHECK_NETLIST=$(BUILD)/pnr/final.v CHECK_RESULTS=$(BUILD)/checks-final CAPTURE_PROOF_HELD=0 \
		$(SIGNOFF_NETLIST_CHECKS)
	@$(MAKE) --no-print-directory CHECK_LAYOUT=$(BUILD)/pnr/final.def CHECK_RESULTS=$(BUILD)/checks-final \
		$(SIGNOFF_LAYOUT_CHECKS)
	@$(MAKE) --no-print-directory eco1-signoff-build
	@$(MAKE) --no-print-directory g1200-signoff-build

# Run the sign-off command on one configuration, with its log beside its folder
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS))

$(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS)): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: running signoff/$*.toml $(SIGNOFF_ARGS), log in $(BUILD)/signoff/$*.log"
	@signoff run signoff/$*.toml --out $(BUILD)/signoff/$* $(SIGNOFF_ARGS) > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
		grep -E '^(FAIL|OPEN)' $(BUILD)/signoff/$*.log | sed 's/^/signoff $*: /'; \
		tail -n 1 $(BUILD)/signoff/$*.log | sed 's/^/signoff $*: /'; \
		exit $$status
