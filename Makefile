# Pumori-DPDA build

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c

DESIGN_TOP   := dpda
LANES        ?= 3
NUM_CORES    ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RESULTS      := build/$(DESIGN_TOP)
REPORTS      := $(RESULTS)/reports
LOGS         := $(RESULTS)/logs
STAMPS       := $(RESULTS)/stamps

# Take the RTL list from design.json, or every file in rtl/ until it exists
RTL_FILES    := $(or $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))

FUNC_SDC     := constraints/dpda_func.sdc
SHIFT_SDC    := constraints/dpda_shift.sdc
SIGNOFF      := signoff/$(DESIGN_TOP).toml

include tools/flow.mk

export DESIGN_TOP LANES NUM_CORES PLATFORM_DIR RTL_FILES SYNTH_EFFORT SLVT_LEAK_PRICE EQUIVALENCE_WALL
export RESULTS_DIR   = $(CURDIR)/$(RESULTS)
export REPORTS_DIR   = $(CURDIR)/$(REPORTS)
export SYNTH_NETLIST = $(CURDIR)/$(RESULTS)/1_synth.v
export SDC_FILE      = $(CURDIR)/$(FUNC_SDC)
export SHIFT_SDC_FILE = $(CURDIR)/$(SHIFT_SDC)

.PHONY: all synth floorplan place cts route finish views equivalence equivalence-route early floorplan-check grid-estimate power-sources pictures signoff ci slvt xcheck unit-link clean FORCE
.DEFAULT_GOAL := all
all: finish

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a changed input and not on a touched one.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@{ echo "LANES=$(LANES)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

LAYOUT_COMMON := $(filter-out $(foreach stage,floorplan place cts route finish views grid_estimate,flow/$(stage).tcl),$(wildcard flow/*.tcl)) $(FUNC_SDC) $(SHIFT_SDC)

$(STAMPS)/synth.md5: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(refresh_stamp)
$(STAMPS)/floorplan.md5: $(RESULTS)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(STAMPS)/place.md5: $(RESULTS)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(STAMPS)/cts.md5: $(RESULTS)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(STAMPS)/route.md5: $(RESULTS)/4_cts.odb flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(STAMPS)/finish.md5: $(RESULTS)/5_route.odb flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(STAMPS)/views.md5: $(RESULTS)/6_final.odb flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)

# Synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(REPORTS)
	$(run_synthesis) 2>&1 | tee $(LOGS)/1_synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(REPORTS)/synth_slvt.txt

# Layout stages
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.md5
	$(call run_layout,3_place,flow/place.tcl)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.md5
	$(call run_layout,4_cts,flow/cts.tcl)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.md5
	$(call run_layout,5_route,flow/route.tcl)

finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(STAMPS)/finish.md5
	$(call run_layout,6_final,flow/finish.tcl)

# Hand-off views: LEF, Liberty at SS and FF, netlist, SPEF and SDC
views: $(RESULTS)/views/$(DESIGN_TOP).lef
$(RESULTS)/views/$(DESIGN_TOP).lef: $(STAMPS)/views.md5
	@mkdir -p $(RESULTS)/views
	$(call run_layout,7_views,flow/views.tcl)

# Equivalence of the synthesized and the routed netlist with the RTL
EQUIVALENCE_ENV = EQUIVALENCE_CLOCKS="'compute_clk', 'fabric_clk'" EQUIVALENCE_RESET="compute_rst_n: 0, fabric_rst_n: 0" SYNTH_STAGES=$(RESULTS)/synth_stages

equivalence: $(RESULTS)/1_synth.v
	$(EQUIVALENCE_ENV) $(call run_equivalence,$<,$(RESULTS)/equivalence_synth)

equivalence-route: $(RESULTS)/5_route.odb
	$(EQUIVALENCE_ENV) $(call run_equivalence,$(RESULTS)/5_route.v,$(RESULTS)/equivalence_route)

# Drop estimate of the power grid on the placed design
grid-estimate: $(RESULTS)/3_place.odb
	$(call run_layout,3_grid_estimate,flow/grid_estimate.tcl)
	grep -E "^Net|Percentage drop" $(LOGS)/3_grid_estimate.log

# Feed points of the assumed bump array on the routed grid, for sign-off
power-sources: $(RESULTS)/6_final.odb
	python3 scripts/power_sources.py $(RESULTS)/6_final.def --pitch 50 --pad 16 > signoff/dpda.sources.toml

# SLVT share of the latest netlist or layout
slvt: $(RESULTS)/1_synth.v
	tclsh scripts/slvt_share.tcl $(lastword $(wildcard $(RESULTS)/1_synth.v $(RESULTS)/6_final.def))

# Sign-off
# early holds the constraints and taps of the placed design to the limits.
# signoff is the whole run on the final layout, with the project's own checks.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

floorplan-check: $(RESULTS)/3_place.odb
	LAYOUT_FILE=$(RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

pictures: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_FILE=$(RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_FILE=$(RESULTS)/3_place.def HEAT_MAP="Estimated Congestion (RUDY)" PICTURE_FILE=$(RESULTS)/3_place_congestion.png openroad -no_init -no_splash -exit scripts/picture.tcl

signoff: finish views xcheck
	tclsh scripts/slvt_share.tcl $(RESULTS)/6_final.def
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS)

# Four-state check that no control output is unknown after reset
xcheck: xcheck-sim

# Link and control unit benches
unit-link:
	BUILD_DIR=$(CURDIR)/build/link JOBS=$(NUM_CORES) tests/unit/link/run.sh

# What CI runs
# The function checks, the unit and four-state benches, the flow at full size
# through detailed routing and the GDS, the early check on the placed design,
# the floorplan and scan check, the scan flush, the layout checks of sign-off
# on the final design, and equivalence of the routed netlist.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) unit-link xcheck
	$(MAKE) finish NUM_CORES=8
	$(MAKE) early floorplan-check
	$(MAKE) scan-shift
	signoff run $(SIGNOFF) --only placement,macros,grid,routing,slack,constrained -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-layout
	$(MAKE) equivalence-route

clean:
	rm -rf $(RESULTS)
