# Hand-off views of the routed block

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(PNR_RESULTS)/final.odb
HANDOFF_ODB_SPEF ?= $(basename $(HANDOFF_ODB)).spef
HANDOFF_GDS ?= $(PNR_RESULTS)/final.gds
HANDOFF_PARASITICS ?= spef
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
SIGNOFF_DIR ?= $(BUILD)/signoff/nbu
SIGNOFF_SDC_PROCS ?= /opt/signoff/sdc.tcl
export HANDOFF_DIR HANDOFF_ODB HANDOFF_ODB_SPEF HANDOFF_PARASITICS HANDOFF_CHECK_DIR

.PHONY: handoff handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc handoff-check handoff-reports

handoff_corners := slow fast
handoff_modes := func func_swoff shift
handoff_supplies := VDD VDD_SW VSS
handoff_libs := $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/nbu_top_$(corner).lib)
handoff_sdcs := $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/sdc/nbu_$(mode).sdc)
handoff_views := $(HANDOFF_DIR)/nbu_top.gds $(HANDOFF_DIR)/nbu_top.lef $(HANDOFF_DIR)/nbu_top.v \
	$(HANDOFF_DIR)/nbu_top.spef $(handoff_libs) $(handoff_sdcs) $(HANDOFF_DIR)/nbu.upf
views_inputs := flow/views.tcl flow/settings.tcl flow/timer_options.tcl $(PNR_OPTIONS) $(PLATFORM_DIR)/rcx_patterns.rules
sdc_inputs := flow/handoff_sdc.tcl flow/settings.tcl flow/timer_options.tcl flow/corners.tcl $(PNR_OPTIONS) $(wildcard constraints/*.sdc) \
	$(SIGNOFF_SDC_PROCS)
liberty_parasitics := $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/nbu_top.spef)

# Build every view, and remove the copies of sourced constraint files and
# model constraints that earlier hand-offs left
handoff: $(handoff_views)
	@for file in $(HANDOFF_DIR)/sdc/*.sdc; do \
		case " $(handoff_sdcs) " in *" $$file "*) ;; *) rm -f $$file; echo "handoff: removed $$file";; esac; \
	done
	@rm -rf $(HANDOFF_DIR)/model_sdc_slow $(HANDOFF_DIR)/model_sdc_fast
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_DIR)"
	@ls -l $(handoff_views) | awk '{ printf "handoff: %8.1f MB  %s\n", $$5 / 1e6, $$NF }'
handoff-lef: $(HANDOFF_DIR)/nbu_top.lef
handoff-netlist: $(HANDOFF_DIR)/nbu_top.v
handoff-spef: $(HANDOFF_DIR)/nbu_top.spef
handoff-liberty: $(handoff_libs)
handoff-sdc: $(handoff_sdcs) $(HANDOFF_DIR)/nbu.upf

$(HANDOFF_DIR)/views.sum: stamp-force | $(views_inputs)
	$(call content_stamp,$(views_inputs),$(PNR) $(HANDOFF_PARASITICS) $(TOOL_VERSIONS))

$(HANDOFF_DIR)/sdc.sum: stamp-force | $(sdc_inputs)
	$(call content_stamp,$(sdc_inputs),$(PNR) $(TOOL_VERSIONS))

# Run a view, keep its log and show how it ended: $(call run_view,VIEW,LOG,SETTINGS)
define run_view
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "$(2): running flow/views.tcl"
	@HANDOFF_VIEW=$(1) $(3) $(PNR) flow/views.tcl > $(HANDOFF_DIR)/$(2).log 2>&1 < /dev/null || \
		{ tail -n 30 $(HANDOFF_DIR)/$(2).log; echo "$(2): failed, see $(HANDOFF_DIR)/$(2).log"; exit 1; }
	@grep -E '^(LEF|Netlist|SPEF|Liberty|View)' $(HANDOFF_DIR)/$(2).log
endef

# Copy the signed-off layout
$(HANDOFF_DIR)/nbu_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# Write the abstract, the netlists and the parasitics
$(HANDOFF_DIR)/nbu_top.lef: $(HANDOFF_DIR)/views.sum $(HANDOFF_ODB)
	$(call run_view,lef,lef)

$(HANDOFF_DIR)/nbu_top.v: $(HANDOFF_DIR)/views.sum $(HANDOFF_ODB)
	$(call run_view,netlist,netlist)

$(HANDOFF_DIR)/nbu_top.spef: $(HANDOFF_DIR)/views.sum $(HANDOFF_ODB)
	$(call run_view,spef,spef)

# Write each corner's timing model in a session of its own
$(handoff_libs): $(HANDOFF_DIR)/nbu_top_%.lib: $(HANDOFF_DIR)/views.sum $(HANDOFF_ODB) $(liberty_parasitics) \
		$(HANDOFF_DIR)/sdc/nbu_func.sdc
	$(call run_view,liberty,liberty_$*,HANDOFF_CORNER=$*)

# Write each mode's constraints from the final session, with the budgets'
# reference registers named
$(handoff_sdcs): $(HANDOFF_DIR)/sdc/nbu_%.sdc: $(HANDOFF_DIR)/sdc.sum $(HANDOFF_ODB) $(HANDOFF_ODB_SPEF)
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "sdc_$*: running flow/handoff_sdc.tcl"
	@HANDOFF_MODE=$* $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 < /dev/null || \
		{ tail -n 30 $(HANDOFF_DIR)/sdc_$*.log; echo "sdc_$*: failed, see $(HANDOFF_DIR)/sdc_$*.log"; exit 1; }
	@grep '^SDC' $(HANDOFF_DIR)/sdc_$*.log

# Copy the power intent
$(HANDOFF_DIR)/nbu.upf: upf/nbu.upf
	@mkdir -p $(@D)
	@cp $< $@

# Read the views back, each step in a session of its own
# Every step runs again on each call, and one that stops leaves no verdicts,
# which the report counts as a failure.
check_results := $(HANDOFF_CHECK_DIR)/results
check_steps := $(foreach mode,$(handoff_modes),reference_$(mode)) \
	$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),netlist_$(mode)_$(corner))) \
	$(foreach corner,$(handoff_corners),abstract_$(corner) arcs_$(corner))

# Run a check step and show its verdicts: $(call run_check,STEP,NAME,SETTINGS)
define run_check
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "$(2): running flow/readback.tcl"
	@HANDOFF_CHECK=$(1) $(3) $(PNR) flow/readback.tcl > $(HANDOFF_CHECK_DIR)/$(2).log 2>&1 < /dev/null; \
		status=$$?; grep -E '^Check [a-z]+: (PASS|FAIL|[0-9]+ passed)' $(HANDOFF_CHECK_DIR)/$(2).log; \
		if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_CHECK_DIR)/$(2).log; echo "$(2): stopped, see $(HANDOFF_CHECK_DIR)/$(2).log"; fi; \
		exit $$status
endef

define check_rule
$(check_results)/$(1).verdicts: $(4)
	$$(call run_check,$(2),$(1),$(3))
endef
reference_verdicts = $(check_results)/reference_$(1).verdicts
$(foreach mode,$(handoff_modes),$(eval $(call check_rule,reference_$(mode),reference,HANDOFF_MODE=$(mode))))
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call check_rule,netlist_$(mode)_$(corner),netlist,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),$(call reference_verdicts,$(mode))))))
$(foreach corner,$(handoff_corners),$(eval $(call check_rule,abstract_$(corner),abstract,HANDOFF_CORNER=$(corner),$(call reference_verdicts,func))))
$(foreach corner,$(handoff_corners),$(eval $(call check_rule,arcs_$(corner),arcs,HANDOFF_CORNER=$(corner))))

handoff-check: $(handoff_views) $(HANDOFF_ODB_SPEF)
	@rm -rf $(check_results)
	@mkdir -p $(check_results)
	@$(MAKE) --no-print-directory -k $(patsubst %,$(check_results)/%.verdicts,$(check_steps)) || true
	$(call run_check,report,report)

# Copy the sign-off run's timing reports of every mode and corner and its
# IR report and voltage map of every supply, which exist only after the run
handoff-reports:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "handoff-reports: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/signoff
	@for mode in $(handoff_modes); do \
		corners=$$(cd $(SIGNOFF_DIR)/timing/$$mode 2>/dev/null && ls -d */ | tr -d /); \
		test -n "$$corners" || { echo "handoff-reports: no timing of mode $$mode in $(SIGNOFF_DIR)"; exit 1; }; \
		for corner in $$corners; do \
			folder=$(SIGNOFF_DIR)/timing/$$mode/$$corner; \
			for report in setup hold; do \
				test -s $$folder/$$report.rpt || { echo "handoff-reports: $$folder/$$report.rpt is missing"; exit 1; }; \
			done; \
			mkdir -p $(HANDOFF_DIR)/signoff/timing/$$mode/$$corner; \
			cp $$folder/*.rpt $(HANDOFF_DIR)/signoff/timing/$$mode/$$corner/; \
			echo "handoff-reports: timing $$mode $$corner, $$(ls $$folder/*.rpt | wc -l) reports"; \
		done; \
	done
	@mkdir -p $(HANDOFF_DIR)/signoff/ir
	@for net in $(handoff_supplies); do \
		for file in $$net.log $$net.voltage.csv; do \
			test -s $(SIGNOFF_DIR)/ir/$$file || { echo "handoff-reports: $(SIGNOFF_DIR)/ir/$$file is missing"; exit 1; }; \
			cp $(SIGNOFF_DIR)/ir/$$file $(HANDOFF_DIR)/signoff/ir/; \
		done; \
		echo "handoff-reports: IR of $$net, $$(grep -h 'Worstcase IR drop' $(SIGNOFF_DIR)/ir/$$net.log | sed 's/ *: */ /')"; \
	done
