# Pumori-DPDA build

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c

DESIGN_TOP   := dpda
LANES        ?= $(shell sed -n "s/^ *localparam int LANES = \([0-9]*\);.*/\1/p" rtl/dpda_params.sv)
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

.PHONY: all synth floorplan place cts route finish views equivalence equivalence-route early floorplan-check grid-estimate power-sources ir-alignments pictures signoff ci ci-function ci-flow slvt xcheck unit-link rules rules-four-state clean FORCE
.DEFAULT_GOAL := all

# Drop a target whose recipe fails
# A stage script that stops on a check after writing its database leaves no layout that a
# later make would take as built.
.DELETE_ON_ERROR:
all: finish

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a changed input and not on a touched one.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@{ echo "LANES=$(LANES)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

LAYOUT_COMMON := $(filter-out $(foreach stage,floorplan place cts route finish views grid_estimate drop_estimate,flow/$(stage).tcl),$(wildcard flow/*.tcl)) tools/layout_hooks.tcl $(FUNC_SDC) $(SHIFT_SDC)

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
$(STAMPS)/views.md5: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds flow/views.tcl $(LAYOUT_COMMON) FORCE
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

# Hand-off views
# The block session extracts both RC corners and writes the GDS, LEF and netlist.
# Each Liberty corner and each mode's SDC then has a session of its own.
VIEWS        := $(RESULTS)/views
BLOCK_VIEWS  := $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
TIMING_VIEWS := $(addprefix $(VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

views: $(BLOCK_VIEWS) $(TIMING_VIEWS)
$(BLOCK_VIEWS) &: $(STAMPS)/views.md5
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_SESSION=block $(call run_layout,7_views_block,flow/views.tcl)

$(TIMING_VIEWS): $(VIEWS)/$(DESIGN_TOP)_%: $(VIEWS)/$(DESIGN_TOP)_max.spef $(VIEWS)/$(DESIGN_TOP)_min.spef
	VIEW_SESSION=$(basename $*) $(call run_layout,7_views_$(basename $*),flow/views.tcl)

# Equivalence of the synthesized and the routed netlist with the RTL
EQUIVALENCE_ENV = EQUIVALENCE_CLOCKS="'compute_clk', 'fabric_clk'" EQUIVALENCE_RESET="compute_rst_n: 0, fabric_rst_n: 0" SYNTH_STAGES=$(RESULTS)/synth_stages

equivalence: $(RESULTS)/1_synth.v
	$(EQUIVALENCE_ENV) $(call run_equivalence,$<,$(RESULTS)/equivalence_synth)

equivalence-route: $(RESULTS)/5_route.odb
	$(EQUIVALENCE_ENV) $(call run_equivalence,$(RESULTS)/5_route.v,$(RESULTS)/equivalence_route)

# Drop estimate of the power grid on the placed design
# Each alignment of the bump array runs in a session of its own, GRID_JOBS at a time.
comma       := ,
BUMP_SHIFTS ?= 0,0 25,0 0,25 25,25 25,12.5
GRID_JOBS   ?= 2
grid-estimate: $(RESULTS)/3_place.odb
	printf '%s\n' $(BUMP_SHIFTS) | xargs -P $(GRID_JOBS) -I '{}' bash -c \
	  'tag=$$(echo {} | tr , _); BUMP_SHIFT="$$(echo {} | tr , " ")" $(call run_layout,3_grid_estimate_$$tag,flow/grid_estimate.tcl) > /dev/null'
	for tag in $(subst $(comma),_,$(BUMP_SHIFTS)); do \
	  grep -H -E "^Net|Percentage drop" $(LOGS)/3_grid_estimate_$$tag.log; \
	done

# Feed points of the assumed bump array on the routed grid, for sign-off
# One file for each alignment of the array in BUMP_SHIFTS, named by its shift
power-sources: $(RESULTS)/6_final.odb
	for shift in $(BUMP_SHIFTS); do \
	  python3 scripts/power_sources.py $(RESULTS)/6_final.def --pitch 50 --pad 16 --shift $${shift/,/ } \
	    > signoff/dpda.sources.$${shift/,/_}.toml; \
	done

# SLVT share of the latest netlist or layout
slvt: $(RESULTS)/1_synth.v
	tclsh scripts/slvt_share.tcl $(lastword $(wildcard $(RESULTS)/1_synth.v $(RESULTS)/6_final.def))

# Sign-off
# early holds the constraints and taps of the placed design to the limits.
# signoff is the whole run on the final layout, with the project's own checks.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4
# --record to renew runs/signoff.csv from the whole runs of make signoff
SIGNOFF_RECORD ?=

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

floorplan-check: $(RESULTS)/3_place.odb
	LAYOUT_FILE=$(RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

pictures: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_FILE=$(RESULTS)/3_place.def openroad -no_init -no_splash -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_FILE=$(RESULTS)/3_place.def HEAT_MAP="Estimated Congestion (RUDY)" PICTURE_FILE=$(RESULTS)/3_place_congestion.png openroad -no_init -no_splash -exit scripts/picture.tcl

# The current releases, release 1.4 and the eight-lane derivative, from empty: each with the
# project's own checks and its whole sign-off run, one after the other. Releases 1.0 to 1.3
# were built and signed off by the make signoff of their own commits.
signoff:
	$(MAKE) rel14-signoff
	$(MAKE) dpda8-signoff

# Power and drop at the other alignments of the bump array
# The whole run judges the alignment that signoff/dpda.toml names; these judge the rest.
IR_SHIFTS ?= 0_0 25_0 0_25 25_25
ir-alignments:
	mkdir -p $(SIGNOFF_OUT)
	for tag in $(IR_SHIFTS); do \
	  signoff run $(SIGNOFF) --only power,ir -D bumps=$$tag -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ir-$$tag > $(SIGNOFF_OUT)/ir-$$tag.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for tag in $(IR_SHIFTS); do tail -n 3 $(SIGNOFF_OUT)/ir-$$tag.log; done; \
	exit $$status

# Four-state check that no control output is unknown after reset
xcheck: xcheck-sim

# Top-level bench with the internal design rules bound into the RTL
rules:
	BUILD_DIR=$(CURDIR)/build/tb/rules JOBS=$(NUM_CORES) tests/rules/run.sh

# The same entries in the four-state simulator
rules-four-state:
	BUILD_DIR=$(CURDIR)/build/tb/rules_poppy tools/rules_sim.sh

# Link and control unit benches
unit-link:
	BUILD_DIR=$(CURDIR)/build/link JOBS=$(NUM_CORES) tests/unit/link/run.sh

# What CI runs
# The function checks of release 1.4 run beside its flow, which takes eight threads at full
# size through detailed routing, with the early check on the placed design and equivalence of
# the routed netlist at the end. The grid edit and the equivalence of the final netlist
# follow, then the eight-lane derivative through detailed routing with its early and
# floorplan checks and the equivalence of its routed netlist, and its function checks. The
# rules benches of both run in both simulators. The layout checks of sign-off, the scan
# flush and the four-state check after reset run in make signoff.
CI_FLOW_CORES    := 8
CI_FUNCTION_JOBS ?= $(shell jobs=$$(( $$(nproc) - $(CI_FLOW_CORES) )); echo $$(( jobs < 2 ? 2 : (jobs > 6 ? 6 : jobs) )))

ci:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) rel14-src dpda8-src
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	@mkdir -p $(SIGNOFF_OUT)
	@date +"ci: function checks start %T"
	$(MAKE) rel14-ci-function
	@date +"ci: function checks end %T"
	$(MAKE) rel14-rules rel14-rules-four-state NUM_CORES=$(CI_FUNCTION_JOBS)
	@date +"ci: rules benches end %T"

ci-flow:
	@date +"ci: flow start %T"
	$(MAKE) rel14-place NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: placed %T"
	$(MAKE) rel14-early
	@date +"ci: early check end %T"
	$(MAKE) rel14-route NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: routed %T"
	$(MAKE) rel14-equivalence-route NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: equivalence end %T"
	$(MAKE) rel14 NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) rel14-equivalence-final NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: grid edit and equivalence of the final netlist end %T"
	$(MAKE) dpda8-place NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) dpda8-early dpda8-floorplan-check
	@date +"ci: eight-lane derivative placed and checked %T"
	$(MAKE) dpda8-route NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: eight-lane derivative routed %T"
	$(MAKE) dpda8-equivalence-route NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: eight-lane derivative equivalence end %T"
	$(MAKE) dpda8-ci-function CI_FUNCTION_JOBS=$(CI_FLOW_CORES)
	@date +"ci: eight-lane derivative function checks end %T"
	$(MAKE) dpda8-rules dpda8-rules-four-state NUM_CORES=$(CI_FLOW_CORES)
	@date +"ci: eight-lane derivative rules benches end %T"

clean:
	rm -rf $(RESULTS) $(REL14) $(DPDA8)

include rel14/rel14.mk
include dpda8/dpda8.mk
