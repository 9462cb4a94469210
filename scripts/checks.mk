# Netlist and layout checks

.PHONY: scan-shift xcheck netlist-bench region-x region-scan gate-models capture-x capture-proof clamp-hazard idle-power layout-figures

CHECK_NETLIST ?= $(BUILD)/pnr/place.v
# The power netlist of the same layout, from which the region checks take
# the cells on VDD_SW
CHECK_SUPPLY_NETLIST ?= $(basename $(CHECK_NETLIST))_pg.v
CHECK_RESULTS ?= $(BUILD)/checks
CHECK_CELLS = $(CHECK_RESULTS)/cells.f
CHECK_LAYOUT ?= $(BUILD)/pnr/final.def
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_LAYOUT)).spef)

# Never build the netlist from here, because these checks only read it
check_netlist_present = @test -f $(CHECK_NETLIST) || \
	{ echo "$@: $(CHECK_NETLIST) is missing, run make place first"; exit 1; }

# Write the cell models and their file list
gate-models:
	$(check_netlist_present)
	@python3 scripts/scan_shift.py models $(CHECK_NETLIST) $(CHECK_RESULTS)

# Shift patterns through every scan chain
scan-shift: gate-models
	@python3 scripts/scan_shift.py run $(CHECK_NETLIST) $(CHECK_RESULTS)/scan_shift --cells $(CHECK_CELLS) \
		-- $(call sim_gate,$(CHECK_RESULTS)/scan_shift/run.f,scan_shift_tb,1)

# Look for unknown control outputs after reset
xcheck: gate-models
	@sh scripts/xcheck_reset.sh $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_RESULTS)/xcheck \
		-- $(call sim_gate,$(CHECK_RESULTS)/xcheck/run.f,xcheck_reset_tb,1)

# Run the testbench on the netlist, four-state and without cell delays
netlist-bench: gate-models
	@sh scripts/netlist_bench.sh $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_RESULTS)/bench \
		-- $(call sim_gate,run.f,nbu_tb,1)

# Force the region unknown while it is isolated, in the region run
region-x: gate-models
	@mkdir -p $(CHECK_RESULTS)/region_x
	@python3 scripts/region_x.py $(CHECK_NETLIST) $(CHECK_SUPPLY_NETLIST) $(CHECK_RESULTS)/region_x/region_x_tb.sv
	@sh scripts/netlist_bench.sh $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_RESULTS)/region_x \
		--only "+test=region" --extra $(abspath $(CHECK_RESULTS))/region_x/region_x_tb.sv \
		-- $(call sim_gate,run.f,region_x_tb,1)

# Scan the always-on chains with VDD_SW off and isolation held, then leave scan mode
region-scan: gate-models
	@python3 scripts/region_scan.py $(CHECK_NETLIST) $(CHECK_RESULTS)/region_scan --cells $(CHECK_CELLS) \
		--supply $(CHECK_SUPPLY_NETLIST) --patterns 4 \
		-- $(call sim_gate,$(CHECK_RESULTS)/region_scan/run.f,region_scan_tb,1)

# Capture with every SRAM output unknown, and look for unknowns in the scan flops
capture-x: gate-models
	@python3 scripts/capture_x.py $(CHECK_NETLIST) $(CHECK_RESULTS)/capture_x --cells $(CHECK_CELLS) --patterns 32 \
		-- $(call sim_gate,$(CHECK_RESULTS)/capture_x/run.f,capture_x_tb,1)

# Prove in the timer that no SRAM output or clamp enable reaches a scan flop at capture,
# once with pwr_sw_iso held at 0 and once at 1, where no VDD_SW cell may reach
# an input outside the region either
# With CAPTURE_PROOF_DAMAGE set to a wrapper instance (u_leftstore.u_column),
# a copy without that wrapper's scan-mode gating is proved instead, which
# must fail.
# Release 1.0 opens every clamp in scan mode, so its proof holds pwr_sw_iso
# at 0 alone (CAPTURE_PROOF_HELD=0).
CAPTURE_PROOF_DAMAGE ?=
CAPTURE_PROOF_HELD ?= 0 1
capture-proof:
	$(check_netlist_present)
	@CAPTURE_PROOF_HELD="$(CAPTURE_PROOF_HELD)" sh scripts/capture_proof.sh $(CHECK_NETLIST) $(CHECK_SUPPLY_NETLIST) \
		$(CHECK_RESULTS)/capture_proof$(if $(CAPTURE_PROOF_DAMAGE),_damaged) "$(CAPTURE_PROOF_DAMAGE)" -- $(PNR)

# Prove by ternary simulation in the timer that no clamp enable can glitch as
# scan_mode changes while the clamp registers and pwr_sw_iso agree
# The check passes only on exit status 0 with its closing line.
CLAMP_HAZARD_TIMEOUT ?= 900
clamp-hazard:
	$(check_netlist_present)
	@mkdir -p $(CHECK_RESULTS)/clamp_hazard
	@echo "clamp-hazard: proving $(CHECK_NETLIST)"
	@CHECK_NETLIST=$(CHECK_NETLIST) CLAMP_HAZARD_RESULTS=$(CHECK_RESULTS)/clamp_hazard \
		timeout $(CLAMP_HAZARD_TIMEOUT) $(PNR) scripts/clamp_hazard.tcl > $(CHECK_RESULTS)/clamp_hazard/proof.log 2>&1 < /dev/null; \
	status=$$?; \
	grep '^clamp-hazard:' $(CHECK_RESULTS)/clamp_hazard/proof.log | grep -v -e '^clamp-hazard: PASS$$' -e '^clamp-hazard: FAIL$$'; \
	if [ $$status -eq 0 ] && grep -q '^clamp-hazard: PASS$$' $(CHECK_RESULTS)/clamp_hazard/proof.log; then \
		echo "clamp-hazard: PASS"; \
	else \
		grep -q '^clamp-hazard: FAIL$$' $(CHECK_RESULTS)/clamp_hazard/proof.log || tail -n 5 $(CHECK_RESULTS)/clamp_hazard/proof.log; \
		echo "clamp-hazard: the run ended with status $$status, see $(CHECK_RESULTS)/clamp_hazard/proof.log"; \
		echo "clamp-hazard: FAIL"; exit 1; \
	fi

# Compare the standard cells' idle power with full load at SS
idle-power:
	@python3 scripts/idle_power.py $(CHECK_LAYOUT) $(CHECK_RESULTS)/idle_power --pnr "$(PNR)" --spef "$(CHECK_SPEF)" \
		-- $(call sim_gate,$(abspath $(CHECK_RESULTS))/idle_power/run.f,power_window_tb,1)

# Count the SLVT share and the utilization of the layout
layout-figures:
	@mkdir -p $(CHECK_RESULTS)
	@echo "layout-figures: measuring $(CHECK_LAYOUT)"
	@CHECK_LAYOUT=$(CHECK_LAYOUT) $(PNR) scripts/layout_figures.tcl > $(CHECK_RESULTS)/layout_figures.log 2>&1; \
	status=$$?; \
	grep '^layout-figures:' $(CHECK_RESULTS)/layout_figures.log; \
	if [ $$status -ne 0 ] && ! grep -q '^layout-figures: FAIL' $(CHECK_RESULTS)/layout_figures.log; then \
		tail -n 5 $(CHECK_RESULTS)/layout_figures.log; echo "layout-figures: FAIL"; fi; \
	exit $$status
