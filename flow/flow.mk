# Layout flow through the clock tree

PNR_RESULTS ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/nbu_top.v
PNR_SDC ?= constraints/nbu_func.sdc
PNR_THREADS ?= 8
PICTURE_TOOL ?= openroad -exit
export PNR_RESULTS PNR_NETLIST PNR_SDC PNR_THREADS

.PHONY: floorplan place cts groute route eco final gds picture routed-picture floorplan-picture check-floorplan bumps

floorplan: $(PNR_RESULTS)/floorplan.odb
place: $(PNR_RESULTS)/place.odb $(PNR_RESULTS)/place_timing.rpt
cts: $(PNR_RESULTS)/cts.odb
groute: $(PNR_RESULTS)/groute.odb
route: $(PNR_RESULTS)/route.odb
eco: $(PNR_RESULTS)/eco.odb
final: $(PNR_RESULTS)/final.def
gds: $(PNR_RESULTS)/final.gds
picture: $(PNR_RESULTS)/placed.png
routed-picture: $(PNR_RESULTS)/routed.png
floorplan-picture: $(PNR_RESULTS)/floorplan.png
check-floorplan: $(PNR_RESULTS)/check_floorplan.log

# Inputs of each stage, whose content decides whether it runs again
# A layout whose settings source scripts of its own into the floorplan, the
# placement or the routed repair names them, with the files that they read,
# in FLOORPLAN_HOOKS, PLACE_HOOKS and ECO_HOOKS.
FLOORPLAN_HOOKS ?=
PLACE_HOOKS ?=
ECO_HOOKS ?=
pnr_settings := flow/settings.tcl flow/supply.tcl
pnr_constraints := $(sort $(PNR_SDC) $(wildcard constraints/*.sdc))
floorplan_inputs := $(PNR_NETLIST) $(pnr_constraints) $(pnr_settings) \
	flow/floorplan.tcl flow/macros.tcl flow/region.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl $(FLOORPLAN_HOOKS)
place_inputs := $(pnr_constraints) $(pnr_settings) flow/place.tcl flow/scan_stitch.tcl $(PLACE_HOOKS)
stage_common := flow/corners.tcl flow/fence.tcl flow/electrical.tcl
cts_inputs := $(pnr_constraints) $(pnr_settings) $(stage_common) flow/cts.tcl flow/scan_order.tcl $(PNR_OPTIONS)
groute_inputs := $(pnr_constraints) $(pnr_settings) $(stage_common) flow/groute.tcl flow/shift_hold.tcl $(PNR_OPTIONS)
route_inputs := $(pnr_constraints) $(pnr_settings) flow/corners.tcl flow/route.tcl
eco_inputs := $(pnr_constraints) $(pnr_settings) $(stage_common) flow/eco.tcl $(PNR_OPTIONS) $(ECO_HOOKS)
final_inputs := $(pnr_constraints) $(pnr_settings) flow/corners.tcl flow/electrical.tcl flow/final.tcl $(PNR_OPTIONS)
gds_inputs := $(pnr_settings) $(GDS_SCRIPT)
report_inputs := $(pnr_constraints) $(pnr_settings) flow/report.tcl
picture_inputs := $(pnr_settings) flow/picture.tcl
check_inputs := $(pnr_settings) scripts/check_floorplan.tcl

# Stamp each stage; missing inputs such as the netlist are built first
define pnr_stamp_rule
$(PNR_RESULTS)/$(1).sum: stamp-force | $($(1)_inputs)
	$$(call content_stamp,$($(1)_inputs),$(2) $$(TOOL_VERSIONS))
endef
$(eval $(call pnr_stamp_rule,floorplan,$(PNR)))
$(eval $(call pnr_stamp_rule,place,$(PNR)))
$(eval $(call pnr_stamp_rule,cts,$(PNR)))
$(eval $(call pnr_stamp_rule,groute,$(PNR)))
$(eval $(call pnr_stamp_rule,route,$(PNR)))
$(eval $(call pnr_stamp_rule,eco,$(PNR)))
$(eval $(call pnr_stamp_rule,final,$(PNR)))
$(eval $(call pnr_stamp_rule,gds,$(PNR)))
$(eval $(call pnr_stamp_rule,report,$(PNR)))
$(eval $(call pnr_stamp_rule,picture,$(PICTURE_TOOL)))
$(eval $(call pnr_stamp_rule,check,$(PNR)))

# Run a stage script, keep its log and show how it ended
define run_stage
	$(if $(2),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "$(3): running $(1)"
	@$(2) $(1) > $(PNR_RESULTS)/$(3).log 2>&1 < /dev/null || \
		{ tail -n 30 $(PNR_RESULTS)/$(3).log; echo "$(3): failed, see $(PNR_RESULTS)/$(3).log"; exit 1; }
	@grep -E '^(Measured|Outline|Core|Macro band|Fence|Scan|Supplies|Placement:|Placement stage|Floorplan stage|Reports|Global route|Picture|wns|tns)' $(PNR_RESULTS)/$(3).log || true
endef

$(PNR_RESULTS)/floorplan.odb: $(PNR_RESULTS)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,$(PNR),floorplan)

$(PNR_RESULTS)/place.odb: $(PNR_RESULTS)/place.sum $(PNR_RESULTS)/floorplan.odb
	$(call run_stage,flow/place.tcl,$(PNR),place)

# Build the clock tree, and show the SRAM clock leads and the timing after it
$(PNR_RESULTS)/cts.odb: $(PNR_RESULTS)/cts.sum $(PNR_RESULTS)/place.odb
	$(call run_stage,flow/cts.tcl,$(PNR),cts)
	@grep -E '^(Clock tree:|SRAM clock lead)' $(PNR_RESULTS)/cts.log | tail -n 18

# Route globally and repair on the global routes, in func and then in scan shift
$(PNR_RESULTS)/groute.odb: $(PNR_RESULTS)/groute.sum $(PNR_RESULTS)/cts.odb
	$(call run_stage,flow/groute.tcl,$(PNR),groute)
	@grep -E '^(Global route|\[INFO GRT-0096\]|Total)' $(PNR_RESULTS)/groute.log | tail -n 20
	$(call run_stage,flow/shift_hold.tcl,$(PNR),shift_hold)
	@grep -E '^(Shift hold|Total)' $(PNR_RESULTS)/shift_hold.log

# Route in detail and fill the rows
$(PNR_RESULTS)/route.odb: $(PNR_RESULTS)/route.sum $(PNR_RESULTS)/groute.odb
	$(call run_stage,flow/route.tcl,$(PNR),route)
	@grep -E '^(Detailed route)' $(PNR_RESULTS)/route.log

# Repair what the extracted wires miss, on the routed database
$(PNR_RESULTS)/eco.odb: $(PNR_RESULTS)/eco.sum $(PNR_RESULTS)/route.odb
	$(call run_stage,flow/eco.tcl,$(PNR),eco)
	@grep -E '^Routed repair' $(PNR_RESULTS)/eco.log

# Write the views for sign-off, then extract and time the routed design
$(PNR_RESULTS)/final.def: $(PNR_RESULTS)/final.sum $(PNR_RESULTS)/eco.odb
	$(call run_stage,flow/final.tcl,$(PNR),final)
	@grep -E '^(Final)' $(PNR_RESULTS)/final.log

# Stream the final database with the kit's cell layouts
$(PNR_RESULTS)/final.gds: $(PNR_RESULTS)/gds.sum $(PNR_RESULTS)/final.def
	$(call run_stage,$(GDS_SCRIPT),$(PNR),gds)
	@grep -E '^gds:' $(PNR_RESULTS)/gds.log

$(PNR_RESULTS)/place_timing.rpt: $(PNR_RESULTS)/report.sum $(PNR_RESULTS)/place.odb
	$(call run_stage,flow/report.tcl,$(PNR),report)
	@! grep -E 'STA-0366|not found' $(PNR_RESULTS)/report.log || \
		{ rm -f $@; echo "report: a constraint matches nothing, see $(PNR_RESULTS)/report.log"; exit 1; }

$(PNR_RESULTS)/placed.png: $(PNR_RESULTS)/picture.sum $(PNR_RESULTS)/place.odb
	$(call run_stage,flow/picture.tcl,QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL),picture)

# Draw the macros, the region's fence and grid, and the pins
FLOORPLAN_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(PNR_RESULTS)/floorplan.png: scripts/floorplan_picture.py $(PNR_RESULTS)/final.def
	$(FLOORPLAN_PICTURE_PYTHON) scripts/floorplan_picture.py $(PNR_RESULTS)/final.def $@ \
		$(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_64x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

$(PNR_RESULTS)/routed.png: $(PNR_RESULTS)/picture.sum $(PNR_RESULTS)/final.def
	$(call run_stage,flow/picture.tcl,QT_QPA_PLATFORM=offscreen PICTURE_ROUTING=1 PICTURE_RESOLUTION=0.4 PICTURE_DEF=$(PNR_RESULTS)/final.def PICTURE_FILE=$@ $(PICTURE_TOOL),routed_picture)

# Hold the placed design to the floorplan and scan targets
$(PNR_RESULTS)/check_floorplan.log: $(PNR_RESULTS)/check.sum $(PNR_RESULTS)/place.odb
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "check-floorplan: running scripts/check_floorplan.tcl"
	@$(PNR) scripts/check_floorplan.tcl > $@.new 2>&1 < /dev/null; status=$$?; \
		grep -E '^(PASS|FAIL|Floorplan check)' $@.new || tail -n 5 $@.new; \
		if [ $$status -ne 0 ]; then echo "check-floorplan: failed, see $@.new"; exit 1; fi
	@mv $@.new $@

# Compare the bump feed points of the sign-off configuration with the floorplan
bumps: $(PNR_RESULTS)/floorplan.odb
	@python3 scripts/bumps.py $(PNR_RESULTS)/floorplan.def --check signoff/nbu.toml
