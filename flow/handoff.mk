# Hand-off views of the routed block

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(PNR_RESULTS)/final.odb
HANDOFF_GDS ?= $(PNR_RESULTS)/final.gds
HANDOFF_PARASITICS ?= spef
export HANDOFF_DIR HANDOFF_ODB HANDOFF_PARASITICS

.PHONY: handoff handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc

handoff_corners := slow fast
handoff_libs := $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/nbu_top_$(corner).lib)
handoff_sdcs := $(patsubst constraints/%,$(HANDOFF_DIR)/sdc/%,$(wildcard constraints/*.sdc))
handoff_views := $(HANDOFF_DIR)/nbu_top.gds $(HANDOFF_DIR)/nbu_top.lef $(HANDOFF_DIR)/nbu_top.v \
	$(HANDOFF_DIR)/nbu_top.spef $(handoff_libs) $(handoff_sdcs) $(HANDOFF_DIR)/nbu.upf
views_inputs := flow/views.tcl flow/settings.tcl $(wildcard constraints/*.sdc) \
	$(PLATFORM_DIR)/rcx_patterns.rules
liberty_parasitics := $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/nbu_top.spef)

handoff: $(handoff_views)
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_DIR)"
	@ls -l $(handoff_views) | awk '{ printf "handoff: %8.1f MB  %s\n", $$5 / 1e6, $$NF }'
handoff-lef: $(HANDOFF_DIR)/nbu_top.lef
handoff-netlist: $(HANDOFF_DIR)/nbu_top.v
handoff-spef: $(HANDOFF_DIR)/nbu_top.spef
handoff-liberty: $(handoff_libs)
handoff-sdc: $(handoff_sdcs) $(HANDOFF_DIR)/nbu.upf

$(HANDOFF_DIR)/views.sum: stamp-force | $(views_inputs)
	$(call content_stamp,$(views_inputs),$(PNR) $(HANDOFF_PARASITICS) $(TOOL_VERSIONS))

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
$(handoff_libs): $(HANDOFF_DIR)/nbu_top_%.lib: $(HANDOFF_DIR)/views.sum $(HANDOFF_ODB) $(liberty_parasitics)
	$(call run_view,liberty,liberty_$*,HANDOFF_CORNER=$*)

# Copy the constraints of every mode and the power intent
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/nbu.upf: upf/nbu.upf
	@mkdir -p $(@D)
	@cp $< $@
