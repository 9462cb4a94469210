# ECO 1: release 1.1 on the routed layout of release 1.0

ECO1 := $(BUILD)/eco1
ECO1_TREE := $(ECO1)/src
ECO1_PNR := $(ECO1)/pnr

.PHONY: eco1 eco1-design-rtl-1.0 eco1-tree eco1-synth eco1-patch eco1-final eco1-gds eco1-handoff eco1-check eco1-checks eco1-bumps \
	eco1-slacks eco1-handoff-reports eco1-signoff-build

# Copy the tree and apply the ECO's patches in order
# The copy holds what synthesis, the layout scripts, the testbench and the
# project's own checks read, so that a make inside it sees release 1.1. Its
# paths stay relative, so build/eco1/design.json names them again from the
# project's root for the sign-off command.
eco1_copied := Makefile design.json rtl tb model sim upf constraints tools flow scripts tests doc/spec.rst doc/interface.rst
eco1_patches := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/design.patch eco/eco1/upf.patch \
	eco/eco1/constraints.patch tools/synth_eco1.patch
eco1_tree_inputs = $(sort $(shell find $(eco1_copied) -type f)) $(eco1_patches) eco/eco1/handoff_misses.txt \
	scripts/tree_design.py

eco1-tree: $(ECO1)/design.json

$(ECO1)/tree.sum: stamp-force
	$(call content_stamp,$(eco1_tree_inputs),tar patch -p1 $(eco1_patches))

$(ECO1)/design.json: $(ECO1)/tree.sum
	@echo "eco1: copying the tree to $(ECO1_TREE)"
	@rm -rf $(ECO1_TREE) $@
	@mkdir -p $(ECO1_TREE)
	@tar -c $(eco1_copied) | tar -x -C $(ECO1_TREE)
	@for file in $(eco1_patches); do \
		echo "eco1: applying $$file"; \
		patch -d $(ECO1_TREE) -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < $$file || \
			{ echo "eco1: $$file does not apply to the tree, so the build stops"; exit 1; }; \
	done
	@cp eco/eco1/handoff_misses.txt $(ECO1_TREE)/flow/handoff_misses.txt
	@python3 scripts/tree_design.py $(ECO1_TREE) $@

# Write a design file with the ECO's bench and release 1.0's RTL, on which
# the ECO's bench must fail
eco1-design-rtl-1.0: $(ECO1)/design_rtl_1.0.json
$(ECO1)/design_rtl_1.0.json: $(ECO1)/design.json design.json
	@python3 scripts/tree_design.py $(ECO1_TREE) $@ --rtl-from design.json

# Run make in the copy, with its own results under build/eco1
# The variables that this make exports name release 1.0's results, so they
# are cleared, and only the thread counts pass.
eco1_make = cd $(ECO1_TREE) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u PNR_RESULTS -u PNR_NETLIST -u PNR_SDC \
	-u HANDOFF_DIR -u HANDOFF_ODB -u HANDOFF_ODB_SPEF -u HANDOFF_PARASITICS -u HANDOFF_CHECK_DIR \
	$(MAKE) --no-print-directory BUILD=.. PNR_THREADS=$(PNR_THREADS) SIM_THREADS=$(SIM_THREADS) SYNTH_THREADS=$(SYNTH_THREADS)

# Synthesize the patched RTL with the patched script
eco1-synth: $(ECO1)/synth/nbu_top.v

$(ECO1)/synth/nbu_top.v: $(ECO1)/design.json stamp-force
	@$(eco1_make) synth

# Run a layout script in the copy: $(call eco1_stage,SCRIPT,LOG,SETTINGS,TOOL)
define eco1_stage
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk gives it))
	@echo "eco1 $(2): running $(1)"
	@mkdir -p $(ECO1_PNR)
	@cd $(ECO1_TREE) && env -u PNR_SDC PNR_RESULTS=../pnr PNR_NETLIST=../synth/nbu_top.v $(3) $(or $(4),$(PNR)) $(1) \
		> ../pnr/$(2).log 2>&1 < /dev/null || \
		{ tail -n 30 $(ECO1_PNR)/$(2).log; echo "eco1 $(2): failed, see $(ECO1_PNR)/$(2).log"; exit 1; }
endef

# Inputs of each stage, whose content decides whether it runs again
eco1_settings := $(addprefix $(ECO1_TREE)/,flow/settings.tcl flow/supply.tcl)
eco1_constraints := $(addprefix $(ECO1_TREE)/,$(SDC))
eco1_patch_inputs := $(ECO1)/synth/nbu_top.v $(PNR_RESULTS)/final.def $(eco1_constraints) $(eco1_settings) \
	$(addprefix $(ECO1_TREE)/,flow/corners.tcl flow/electrical.tcl) eco/eco1/patch.tcl eco/eco1/clamp_patch.py
eco1_final_inputs := $(eco1_constraints) $(eco1_settings) \
	$(addprefix $(ECO1_TREE)/,flow/corners.tcl flow/electrical.tcl flow/final.tcl $(PNR_OPTIONS))
eco1_gds_inputs := $(eco1_settings) $(ECO1_TREE)/$(GDS_SCRIPT)
eco1_picture_inputs := $(eco1_settings) $(ECO1_TREE)/flow/picture.tcl

$(ECO1_PNR)/patch.sum: stamp-force | $(ECO1)/synth/nbu_top.v $(PNR_RESULTS)/final.def
	$(call content_stamp,$(eco1_patch_inputs),$(PNR) $(TOOL_VERSIONS))
$(ECO1_PNR)/final.sum: stamp-force | $(ECO1)/design.json
	$(call content_stamp,$(eco1_final_inputs),$(PNR) $(TOOL_VERSIONS))
$(ECO1_PNR)/gds.sum: stamp-force | $(ECO1)/design.json
	$(call content_stamp,$(eco1_gds_inputs),$(PNR) $(TOOL_VERSIONS))
$(ECO1_PNR)/picture.sum: stamp-force | $(ECO1)/design.json
	$(call content_stamp,$(eco1_picture_inputs),$(PICTURE_TOOL) $(TOOL_VERSIONS))

# Patch the clamp control into release 1.0's routed database
eco1-patch: $(ECO1_PNR)/patch.odb

$(ECO1_PNR)/patch.odb: $(ECO1_PNR)/patch.sum
	@cd $(ECO1_TREE) && python3 $(CURDIR)/eco/eco1/clamp_patch.py ../synth/nbu_top.v ../pnr/patch_cells.tcl
	$(call eco1_stage,$(CURDIR)/eco/eco1/patch.tcl,patch,PNR_BASE_RESULTS=$(abspath $(PNR_RESULTS)))
	@grep -E '^Patch: (clamp paths|[0-9]+ (cells|fill|clamp|router|nets))' $(ECO1_PNR)/patch.log | cut -c 1-160

# Extract, time every mode and write the views for sign-off
eco1-final: $(ECO1_PNR)/final.def

$(ECO1_PNR)/final.def: $(ECO1_PNR)/final.sum $(ECO1_PNR)/patch.odb
	$(call eco1_stage,flow/final.tcl,final,PNR_ROUTED=../pnr/patch.odb)
	@grep -E '^(Final)' $(ECO1_PNR)/final.log

# Stream the layout, and draw it
eco1-gds: $(ECO1_PNR)/final.gds

$(ECO1_PNR)/final.gds: $(ECO1_PNR)/gds.sum $(ECO1_PNR)/final.def
	$(call eco1_stage,$(GDS_SCRIPT),gds)
	@grep -E '^gds:' $(ECO1_PNR)/gds.log

$(ECO1_PNR)/routed.png: $(ECO1_PNR)/picture.sum $(ECO1_PNR)/final.def
	$(call eco1_stage,flow/picture.tcl,routed_picture,QT_QPA_PLATFORM=offscreen PICTURE_ROUTING=1 PICTURE_RESOLUTION=0.4 \
		PICTURE_DEF=../pnr/final.def PICTURE_FILE=../pnr/routed.png,$(PICTURE_TOOL))

eco1: $(ECO1_PNR)/final.gds $(ECO1_PNR)/routed.png

# Write the hand-off views in the copy and read them back
# The layout stages of the copy's own make would start from a floorplan,
# so its final DEF and GDS are taken as they are.
eco1-handoff: $(ECO1_PNR)/final.gds
	@$(eco1_make) -o ../pnr/final.def -o ../pnr/final.gds handoff handoff-check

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

# Compare the bump feed points of the ECO's configuration with the floorplan
eco1-bumps:
	@python3 scripts/bumps.py $(PNR_RESULTS)/floorplan.def --check signoff/nbu_eco1.toml

# Compare every endpoint's slack with release 1.0, in every mode, each
# release with its own constraints
eco1-slacks: $(ECO1_PNR)/slacks.txt

$(ECO1_PNR)/slacks.txt: $(ECO1_PNR)/final.def $(PNR_RESULTS)/final.def scripts/endpoint_slacks.tcl scripts/slack_compare.py
	@echo "eco1 slacks: timing release 1.0 and the patched layout"
	@SLACKS_DB=$(PNR_RESULTS)/final.odb SLACKS_SPEF=$(PNR_RESULTS)/final.spef SLACKS_OUT=$(ECO1_PNR)/slacks_1.0.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > $(ECO1_PNR)/slacks_1.0.log 2>&1 || { tail -n 5 $(ECO1_PNR)/slacks_1.0.log; exit 1; }
	@cd $(ECO1_TREE) && SLACKS_DB=../pnr/final.odb SLACKS_SPEF=../pnr/final.spef SLACKS_OUT=../pnr/slacks_final.tsv \
		$(PNR) scripts/endpoint_slacks.tcl > ../pnr/slacks_final.log 2>&1 || { tail -n 5 ../pnr/slacks_final.log; exit 1; }
	@python3 scripts/slack_compare.py $(ECO1_PNR)/slacks_1.0.tsv $(ECO1_PNR)/slacks_final.tsv --worst 20 > $@.new
	@mv $@.new $@
	@cat $@

# Build release 1.1 to its hand-off views and run its own checks
eco1-signoff-build: eco1
	@$(MAKE) --no-print-directory eco1-handoff eco1-checks eco1-bumps

# Copy the ECO's sign-off reports into its hand-off
eco1-handoff-reports:
	@$(eco1_make) SIGNOFF_DIR=$(abspath $(BUILD))/signoff/nbu_eco1 handoff-reports
