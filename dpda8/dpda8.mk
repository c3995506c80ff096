# Eight-lane derivative dpda8
# Release 1.4's function with LANES = 8, in an outline of its own. It is built from
# empty in build/dpda8 by the release flow's stage scripts, with the derivative's
# outline and floorplan settings in dpda8/settings.tcl, so that no edit here reruns
# a stage of release 1.4.

DPDA8            := build/dpda8
DPDA8_SRC        := $(DPDA8)/src
DPDA8_STAMPS     := $(DPDA8)/stamps
DPDA8_LOGS       := $(DPDA8)/logs
DPDA8_REPORTS    := $(DPDA8)/reports
DPDA8_SIGNOFF    := signoff/dpda8.toml
DPDA8_LANES      := $(shell sed -n "s/^ *localparam int LANES = \([0-9]*\);.*/\1/p" dpda8/dpda_params.sv)
DPDA8_RTL_FILES  := dpda8/dpda_params.sv $(addprefix $(DPDA8_SRC)/,$(filter-out rtl/dpda_params.sv,$(RTL_FILES)))
DPDA8_FUNC_SDC   := $(DPDA8)/dpda_func.sdc
DPDA8_SHIFT_SDC  := $(DPDA8)/dpda_shift.sdc
DPDA8_SETTINGS   := dpda8/settings.tcl
DPDA8_ENV         = LANES=$(DPDA8_LANES) RESULTS_DIR=$(CURDIR)/$(DPDA8) REPORTS_DIR=$(CURDIR)/$(DPDA8_REPORTS) \
                    SYNTH_NETLIST=$(CURDIR)/$(DPDA8)/1_synth.v LAYOUT_SETTINGS=$(CURDIR)/$(DPDA8_SETTINGS) \
                    SDC_FILE=$(CURDIR)/$(DPDA8_FUNC_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(DPDA8_SHIFT_SDC)
DPDA8_LAYOUT_COMMON := $(filter-out $(FUNC_SDC) $(SHIFT_SDC),$(LAYOUT_COMMON)) $(DPDA8_FUNC_SDC) $(DPDA8_SHIFT_SDC) $(DPDA8_SETTINGS)

.PHONY: dpda8 dpda8-src dpda8-synth dpda8-floorplan dpda8-place dpda8-cts dpda8-route dpda8-finish dpda8-views \
        dpda8-equivalence dpda8-equivalence-route dpda8-xcheck dpda8-scan-shift dpda8-floorplan-check dpda8-slvt \
        dpda8-clock-report dpda8-early dpda8-grid-estimate dpda8-pictures dpda8-power-sources dpda8-signoff \
        dpda8-ci-function dpda8-ci-flow dpda8-release dpda8-rules dpda8-rules-four-state

dpda8: dpda8-finish

# Source copy: release 1.4's sources with the derivative's lane-count package
dpda8-src: $(DPDA8_STAMPS)/src
$(DPDA8_STAMPS)/src: dpda8/prepare.py dpda8/dpda_params.sv $(wildcard dpda8/rtl.patch dpda8/tb.patch) \
                     rel14/prepare.py rel14/rtl.patch $(wildcard rel14/tb.patch rel14/bench.json) eco12/prepare.py eco/prepare.py eco/rtl.patch eco/tb.patch eco/bench.json eco12/rtl.patch \
                     $(wildcard eco12/tb.patch eco12/bench.json) design.json $(RTL_FILES) $(wildcard tb/*.sv) \
                     tests/xcheck/dpda_xcheck.f
	@mkdir -p $(DPDA8_STAMPS)
	python3 dpda8/prepare.py --out $(DPDA8_SRC)
	@touch $@
$(filter $(DPDA8_SRC)/%,$(DPDA8_RTL_FILES)) $(DPDA8_SRC)/design.json $(DPDA8_SRC)/dpda_xcheck.f: $(DPDA8_STAMPS)/src ;

# Release 1.4's constraints: the release SDC of each mode with the synchronizer bound
$(DPDA8)/dpda_%.sdc: constraints/dpda_%.sdc eco12/dpda_%.sdc
	@mkdir -p $(DPDA8)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps, as for the release stages
$(DPDA8_STAMPS)/synth.md5: $(DPDA8_RTL_FILES) $(DPDA8_FUNC_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/floorplan.md5: $(DPDA8)/1_synth.v flow/floorplan.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/place.md5: $(DPDA8)/2_floorplan.odb flow/place.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/cts.md5: $(DPDA8)/3_place.odb flow/cts.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/route.md5: $(DPDA8)/4_cts.odb flow/route.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/finish.md5: $(DPDA8)/5_route.odb flow/finish.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(DPDA8_STAMPS)/views.md5: $(DPDA8)/6_final.odb $(DPDA8)/6_final.gds flow/views.tcl $(DPDA8_LAYOUT_COMMON) FORCE
	$(refresh_stamp)

# Synthesis at eight lanes, with the release's script
dpda8-synth: $(DPDA8)/1_synth.v
$(DPDA8)/1_synth.v: $(DPDA8_STAMPS)/synth.md5
	@mkdir -p $(DPDA8_LOGS) $(DPDA8_REPORTS)
	$(DPDA8_ENV) RTL_FILES="$(DPDA8_RTL_FILES)" $(run_synthesis) 2>&1 | tee $(DPDA8_LOGS)/1_synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(DPDA8_REPORTS)/synth_slvt.txt

# Layout stages, the release's scripts with the derivative's settings
dpda8-floorplan: $(DPDA8)/2_floorplan.odb
$(DPDA8)/2_floorplan.odb: $(DPDA8_STAMPS)/floorplan.md5
	$(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/2_floorplan.log,flow/floorplan.tcl)

dpda8-place: $(DPDA8)/3_place.odb
$(DPDA8)/3_place.odb: $(DPDA8_STAMPS)/place.md5
	$(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/3_place.log,flow/place.tcl)

dpda8-cts: $(DPDA8)/4_cts.odb
$(DPDA8)/4_cts.odb: $(DPDA8_STAMPS)/cts.md5
	$(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/4_cts.log,flow/cts.tcl)

dpda8-route: $(DPDA8)/5_route.odb
$(DPDA8)/5_route.odb: $(DPDA8_STAMPS)/route.md5
	$(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/5_route.log,flow/route.tcl)

dpda8-finish: $(DPDA8)/6_final.gds
$(DPDA8)/6_final.odb $(DPDA8)/6_final.gds &: $(DPDA8_STAMPS)/finish.md5
	$(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/6_final.log,flow/finish.tcl)

# Router's drop estimate on the placed derivative at each alignment in BUMP_SHIFTS
dpda8-grid-estimate: $(DPDA8)/3_place.odb
	printf '%s\n' $(BUMP_SHIFTS) | xargs -P $(GRID_JOBS) -I '{}' bash -c \
	  'tag=$$(echo {} | tr , _); BUMP_SHIFT="$$(echo {} | tr , " ")" $(DPDA8_ENV) $(call run_layout_log,$(DPDA8_LOGS)/3_grid_estimate_$$tag.log,flow/grid_estimate.tcl) > /dev/null'
	for tag in $(subst $(comma),_,$(BUMP_SHIFTS)); do \
	  grep -H -E "^Net|Percentage drop" $(DPDA8_LOGS)/3_grid_estimate_$$tag.log; \
	done

# Hand-off views, one session for each corner and mode
DPDA8_VIEWS        := $(DPDA8)/views
DPDA8_BLOCK_VIEWS  := $(addprefix $(DPDA8_VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
DPDA8_TIMING_VIEWS := $(addprefix $(DPDA8_VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

dpda8-views: $(DPDA8_BLOCK_VIEWS) $(DPDA8_TIMING_VIEWS)
$(DPDA8_BLOCK_VIEWS) &: $(DPDA8_STAMPS)/views.md5
	@mkdir -p $(DPDA8_VIEWS)
	$(DPDA8_ENV) VIEW_SESSION=block $(call run_layout_log,$(DPDA8_LOGS)/7_views_block.log,flow/views.tcl)

$(DPDA8_TIMING_VIEWS): $(DPDA8_VIEWS)/$(DESIGN_TOP)_%: $(DPDA8_VIEWS)/$(DESIGN_TOP)_max.spef $(DPDA8_VIEWS)/$(DESIGN_TOP)_min.spef
	$(DPDA8_ENV) VIEW_SESSION=$(basename $*) $(call run_layout_log,$(DPDA8_LOGS)/7_views_$(basename $*).log,flow/views.tcl)

# Equivalence of the synthesized and routed netlists with the derivative's RTL
DPDA8_EQUIVALENCE_ENV = $(EQUIVALENCE_ENV) SYNTH_STAGES=$(DPDA8)/synth_stages RTL_FILES="$(DPDA8_RTL_FILES)" LANES=$(DPDA8_LANES)

dpda8-equivalence: $(DPDA8)/1_synth.v
	$(DPDA8_EQUIVALENCE_ENV) $(call run_equivalence,$<,$(DPDA8)/equivalence_synth)

dpda8-equivalence-route: $(DPDA8)/5_route.odb
	$(DPDA8_EQUIVALENCE_ENV) $(call run_equivalence,$(DPDA8)/5_route.v,$(DPDA8)/equivalence_route)

# Own checks on the derivative's layout
dpda8-early: $(DPDA8)/3_place.odb
	signoff run $(DPDA8_SIGNOFF) --early $(DPDA8)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dpda8-early

# Top-level bench of the derivative with the internal design rules bound into its RTL
dpda8-rules: $(DPDA8_STAMPS)/src
	{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DPDA8_SRC)/design.json; \
	  echo "+test=shift +seed=12"; } \
	  | tr '\n' '\0' | BUILD_DIR=$(CURDIR)/$(DPDA8)/rules JOBS=$(NUM_CORES) RTL_DIR=$(DPDA8_SRC)/rtl TB_DIR=$(DPDA8_SRC)/tb \
	    PARAMS_FILE=dpda8/dpda_params.sv RULES_EXTRA=eco12/rules.sv xargs -0 tests/rules/run.sh

dpda8-rules-four-state: $(DPDA8_STAMPS)/src
	RTL_DIR=$(DPDA8_SRC)/rtl TB_DIR=$(DPDA8_SRC)/tb PARAMS_FILE=dpda8/dpda_params.sv DESIGN_JSON=$(DPDA8_SRC)/design.json \
	  RULES_EXTRA=eco12/rules.sv BUILD_DIR=$(CURDIR)/$(DPDA8)/rules_poppy tools/rules_sim.sh

dpda8-xcheck: $(DPDA8_SRC)/dpda_xcheck.f
	@mkdir -p $(DPDA8)/xcheck
	$(call run_xcheck_files,$(DPDA8_SRC)/dpda_xcheck.f) 2>&1 | tee $(DPDA8)/xcheck/xcheck.log

dpda8-scan-shift: $(DPDA8)/6_final.gds
	$(MAKE) scan-shift SCAN_BUILD=$(DPDA8)/scan SCAN_NETLIST=$(DPDA8)/6_final.v SCAN_CHAINS=$(DPDA8)/scan_chains.txt

dpda8-floorplan-check: $(DPDA8)/3_place.odb
	@mkdir -p $(DPDA8_REPORTS)
	LAYOUT_SETTINGS=$(CURDIR)/$(DPDA8_SETTINGS) LAYOUT_FILE=$(DPDA8)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(DPDA8_REPORTS)/check_floorplan.txt

dpda8-slvt: $(DPDA8)/6_final.gds
	tclsh scripts/slvt_share.tcl $(DPDA8)/6_final.def | tee $(DPDA8_REPORTS)/slvt.txt

dpda8-pictures: $(DPDA8)/3_place.odb $(DPDA8)/6_final.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=$(CURDIR)/$(DPDA8_SETTINGS) LAYOUT_FILE=$(DPDA8)/6_final.def PICTURE_WIDTH=800 PICTURE_FILE=$(DPDA8)/6_final.png \
	  openroad -no_init -no_splash -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=$(CURDIR)/$(DPDA8_SETTINGS) LAYOUT_FILE=$(DPDA8)/3_place.def PICTURE_FILE=$(DPDA8)/3_place.png \
	  openroad -no_init -no_splash -exit scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_SETTINGS=$(CURDIR)/$(DPDA8_SETTINGS) LAYOUT_FILE=$(DPDA8)/3_place.def HEAT_MAP="Estimated Congestion (RUDY)" \
	  PICTURE_FILE=$(DPDA8)/3_place_congestion.png openroad -no_init -no_splash -exit scripts/picture.tcl

# Feed points of the assumed bump array on the derivative's routed grid
DPDA8_BUMP_SHIFTS ?= 0,0 25,0 0,25 25,25 25,12.5 6.25,12.5 6.25,18.75 6.25,25
dpda8-power-sources: $(DPDA8)/6_final.odb
	for shift in $(DPDA8_BUMP_SHIFTS); do \
	  python3 scripts/power_sources.py $(DPDA8)/6_final.def --pitch 50 --pad 16 --shift $${shift/,/ } \
	    > signoff/dpda8.sources.$${shift/,/_}.toml; \
	done

# Sign-off of the derivative, alone and at four jobs
DPDA8_SIGNOFF_JOBS ?= 4
dpda8-signoff: dpda8-finish dpda8-views dpda8-equivalence dpda8-equivalence-route dpda8-xcheck dpda8-scan-shift \
               dpda8-floorplan-check dpda8-slvt dpda8-rules dpda8-rules-four-state
	signoff run $(DPDA8_SIGNOFF) -j $(DPDA8_SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda8

# Function checks of the derivative, for CI
dpda8-ci-function: $(DPDA8_SRC)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(DPDA8_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(SIGNOFF_OUT)/ci-dpda8-function > $(SIGNOFF_OUT)/ci-dpda8-function.log 2>&1 \
	  || { tail -n 40 $(SIGNOFF_OUT)/ci-dpda8-function.log; exit 1; }
	tail -n 12 $(SIGNOFF_OUT)/ci-dpda8-function.log

# The derivative's stamps and stages carry its own lane count
$(DPDA8_STAMPS)/%.md5: LANES := $(DPDA8_LANES)
