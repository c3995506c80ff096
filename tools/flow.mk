# Team tools

# Synthesis
SYNTHESIS_TOOL   := gatesyn
SYNTH_EFFORT     ?= medium
SLVT_LEAK_PRICE  ?= 0.04
run_synthesis     = $(SYNTHESIS_TOOL) tools/synth.tcl

# Place and route
# The router takes the OpenROAD command line and Tcl, and writes its own .odb,
# which only it reads. DEF is written beside every database for other tools.
LAYOUT_TOOL      := laypnr
run_layout        = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(LOGS)/$(1).log $(2)
run_layout_log    = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(1) $(2)

# Equivalence
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_WALL ?= 3600
run_equivalence   = tools/eqcheck.sh $(1) $(2)

# Simulation
SIMULATOR_TOOL   := poppy
run_simulation    = $(SIMULATOR_TOOL) sim $(1)

# Tool versions, for the run logs
tool_versions     = { $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version; $(SIMULATOR_TOOL) --version; } 2>&1

# Four-state reset check
XCHECK_DIR       ?= build/xcheck
XCHECK_SEED      ?= 1
XCHECK_ARGS      ?=
run_xcheck        = $(SIMULATOR_TOOL) sim -f tests/xcheck/dpda_xcheck.f --top dpda_xcheck_tb --seed $(XCHECK_SEED) --threads $(NUM_CORES) $(XCHECK_ARGS)
run_xcheck_files  = $(SIMULATOR_TOOL) sim -f $(1) --top dpda_xcheck_tb --seed $(XCHECK_SEED) --threads $(NUM_CORES) $(XCHECK_ARGS)

.PHONY: xcheck-sim
xcheck-sim:
	@mkdir -p $(XCHECK_DIR)
	$(run_xcheck) 2>&1 | tee $(XCHECK_DIR)/xcheck.log

# Scan shift on the routed netlist
SCAN_BUILD       ?= build/scan
SCAN_SEED        ?= 1
run_scan_shift    = $(SIMULATOR_TOOL) sim -f $(SCAN_BUILD)/scan_shift.f --top scan_shift_tb --seed $(SCAN_SEED) --threads $(NUM_CORES) -nospecify

.PHONY: scan-shift
scan-shift:
	SCAN_BUILD=$(SCAN_BUILD) tests/scan/prepare.sh
	$(run_scan_shift) 2>&1 | tee $(SCAN_BUILD)/scan_shift.log
	grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_shift.log
