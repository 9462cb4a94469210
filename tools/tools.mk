# Team tools

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl
LINT_RUN = sh tools/lint.sh

# Place and route, which takes OpenROAD's commands
PNR ?= laypnr -exit

# Simulation in Verilator's form
SIM ?= poppy
SIM_THREADS ?= 8
KIT_MODELS_RUN = sh tools/kit_models.sh
# $(call sim_build,FOLDER,TOP,FILES)
sim_build = $(SIM) verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal \
	--Mdir $(1) --top-module $(2) -o $(2) $(3)
# Four-state netlist run without cell delays: $(call sim_gate,FILE_LIST,TOP,SEED)
sim_gate = $(SIM) sim -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# Equivalence
EQUIV ?= eqcheck
EQUIV_RUN = sh tools/equiv.sh

# Versions, which every stamp of a stage holds
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV); do $$tool --version 2>&1 | head -n 1; done)

# Synthesis messages: a constraint that was not taken fails the stage, and the
# summary of cells and slack by the layout estimate is shown
SYNTH_LOG_ERRORS = SDC-002
SYNTH_LOG_SUMMARY = FLOW-040

# GDS merge, with the router's own stream writer
GDS_SCRIPT = tools/gds.tcl

# Options of the router's own, which the layout scripts read when given
PNR_OPTIONS = tools/pnr_options.tcl
export PNR_OPTIONS
