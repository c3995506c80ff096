# Release 1.4
# Release 1.2's function with the fabric reset taken at fabric_clk edges, laid out anew
# by the release flow's stage scripts and settings, then given release 1.3's M8 grid
# edit. The flow's layout is built in build/rel14 and the released one in
# build/rel14/final, so that no edit here reruns a stage of another design.

REL14            := build/rel14
REL14_FINAL      := $(REL14)/final
REL14_SRC        := $(REL14)/src
REL14_STAMPS     := $(REL14)/stamps
REL14_LOGS       := $(REL14)/logs
REL14_REPORTS    := $(REL14)/reports
REL14_SIGNOFF    := signoff/dpda_rel14.toml
REL14_RTL_FILES  := $(addprefix $(REL14_SRC)/,$(RTL_FILES))
REL14_FUNC_SDC   := $(REL14)/dpda_func.sdc
REL14_SHIFT_SDC  := $(REL14)/dpda_shift.sdc
REL14_ENV         = RESULTS_DIR=$(CURDIR)/$(REL14) REPORTS_DIR=$(CURDIR)/$(REL14_REPORTS) \
                    SYNTH_NETLIST=$(CURDIR)/$(REL14)/1_synth.v \
                    SDC_FILE=$(CURDIR)/$(REL14_FUNC_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(REL14_SHIFT_SDC)
REL14_FINAL_ENV   = RESULTS_DIR=$(CURDIR)/$(REL14_FINAL) REPORTS_DIR=$(CURDIR)/$(REL14_FINAL)/reports \
                    ECO_RESULTS_DIR=$(CURDIR)/$(REL14_FINAL) RELEASE_RESULTS_DIR=$(CURDIR)/$(REL14) \
                    SYNTH_NETLIST=$(CURDIR)/$(REL14)/1_synth.v \
                    SDC_FILE=$(CURDIR)/$(REL14_FUNC_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(REL14_SHIFT_SDC)
REL14_LAYOUT_COMMON := $(filter-out $(FUNC_SDC) $(SHIFT_SDC),$(LAYOUT_COMMON)) $(REL14_FUNC_SDC) $(REL14_SHIFT_SDC)

.PHONY: rel14 rel14-src rel14-synth rel14-floorplan rel14-place rel14-cts rel14-route rel14-finish rel14-views \
        rel14-equivalence rel14-equivalence-route rel14-equivalence-final rel14-xcheck rel14-rules rel14-rules-four-state \
        rel14-scan-shift rel14-floorplan-check rel14-slvt rel14-early rel14-pictures rel14-checks rel14-signoff \
        rel14-release rel14-ci-function rel14-ci-flow

rel14: $(REL14_FINAL)/6_final.gds

# Source copy: release 1.2's patched sources with the mends of release 1.4
rel14-src: $(REL14_STAMPS)/src
$(REL14_STAMPS)/src: rel14/prepare.py rel14/rtl.patch $(wildcard rel14/tb.patch rel14/bench.json) \
                     eco12/prepare.py eco/prepare.py eco/rtl.patch eco/tb.patch eco/bench.json eco12/rtl.patch \
                     $(wildcard eco12/tb.patch eco12/bench.json) design.json $(RTL_FILES) $(wildcard tb/*.sv) \
                     tests/xcheck/dpda_xcheck.f
	@mkdir -p $(REL14_STAMPS)
	python3 rel14/prepare.py --out $(REL14_SRC)
	@touch $@
$(REL14_RTL_FILES) $(REL14_SRC)/design.json $(REL14_SRC)/dpda_xcheck.f: $(REL14_STAMPS)/src ;

# Constraints of each mode: the release SDC with the taken-count bound of release 1.2
$(REL14)/dpda_%.sdc: constraints/dpda_%.sdc eco12/dpda_%.sdc
	@mkdir -p $(REL14)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps, as for the release stages
$(REL14_STAMPS)/synth.md5: $(REL14_RTL_FILES) $(REL14_FUNC_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/floorplan.md5: $(REL14)/1_synth.v flow/floorplan.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/place.md5: $(REL14)/2_floorplan.odb flow/place.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/cts.md5: $(REL14)/3_place.odb flow/cts.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/route.md5: $(REL14)/4_cts.odb flow/route.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/finish.md5: $(REL14)/5_route.odb flow/finish.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/grid.md5: $(REL14)/6_final.odb eco13/eco.tcl eco13/grid.tcl scripts/clock_report.tcl scripts/merge_gds.py \
                          $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(REL14_STAMPS)/views.md5: $(REL14_FINAL)/6_final.odb $(REL14_FINAL)/6_final.gds flow/views.tcl $(REL14_LAYOUT_COMMON) FORCE
	$(refresh_stamp)

# Synthesis, with the release's script
rel14-synth: $(REL14)/1_synth.v
$(REL14)/1_synth.v: $(REL14_STAMPS)/synth.md5
	@mkdir -p $(REL14_LOGS) $(REL14_REPORTS)
	$(REL14_ENV) RTL_FILES="$(REL14_RTL_FILES)" $(run_synthesis) 2>&1 | tee $(REL14_LOGS)/1_synth.log
	tclsh scripts/slvt_share.tcl $@ | tee $(REL14_REPORTS)/synth_slvt.txt

# Layout stages, the release's scripts and settings
rel14-floorplan: $(REL14)/2_floorplan.odb
$(REL14)/2_floorplan.odb: $(REL14_STAMPS)/floorplan.md5
	$(REL14_ENV) $(call run_layout_log,$(REL14_LOGS)/2_floorplan.log,flow/floorplan.tcl)

rel14-place: $(REL14)/3_place.odb
$(REL14)/3_place.odb: $(REL14_STAMPS)/place.md5
	$(REL14_ENV) $(call run_layout_log,$(REL14_LOGS)/3_place.log,flow/place.tcl)

rel14-cts: $(REL14)/4_cts.odb
$(REL14)/4_cts.odb: $(REL14_STAMPS)/cts.md5
	$(REL14_ENV) $(call run_layout_log,$(REL14_LOGS)/4_cts.log,flow/cts.tcl)

rel14-route: $(REL14)/5_route.odb
$(REL14)/5_route.odb: $(REL14_STAMPS)/route.md5
	$(REL14_ENV) $(call run_layout_log,$(REL14_LOGS)/5_route.log,flow/route.tcl)

rel14-finish: $(REL14)/6_final.gds
$(REL14)/6_final.odb $(REL14)/6_final.gds &: $(REL14_STAMPS)/finish.md5
	$(REL14_ENV) $(call run_layout_log,$(REL14_LOGS)/6_final.log,flow/finish.tcl)

# Release 1.3's M8 grid edit on the finished layout
$(REL14_FINAL)/6_final.odb $(REL14_FINAL)/6_final.def $(REL14_FINAL)/6_final.v $(REL14_FINAL)/6_final.gds &: $(REL14_STAMPS)/grid.md5
	@mkdir -p $(REL14_FINAL)/reports
	$(REL14_FINAL_ENV) $(call run_layout_log,$(REL14_LOGS)/7_grid.log,eco13/eco.tcl)

# Hand-off views, one session for each corner and mode
REL14_VIEWS        := $(REL14_FINAL)/views
REL14_BLOCK_VIEWS  := $(addprefix $(REL14_VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
REL14_TIMING_VIEWS := $(addprefix $(REL14_VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

rel14-views: $(REL14_BLOCK_VIEWS) $(REL14_TIMING_VIEWS)
$(REL14_BLOCK_VIEWS) &: $(REL14_STAMPS)/views.md5
	@mkdir -p $(REL14_VIEWS)
	$(REL14_FINAL_ENV) VIEW_SESSION=block $(call run_layout_log,$(REL14_LOGS)/8_views_block.log,flow/views.tcl)

$(REL14_TIMING_VIEWS): $(REL14_VIEWS)/$(DESIGN_TOP)_%: $(REL14_VIEWS)/$(DESIGN_TOP)_max.spef $(REL14_VIEWS)/$(DESIGN_TOP)_min.spef
	$(REL14_FINAL_ENV) VIEW_SESSION=$(basename $*) $(call run_layout_log,$(REL14_LOGS)/8_views_$(basename $*).log,flow/views.tcl)

# Equivalence of the synthesized, routed and final netlists with the RTL
REL14_EQUIVALENCE_ENV = $(EQUIVALENCE_ENV) SYNTH_STAGES=$(REL14)/synth_stages RTL_FILES="$(REL14_RTL_FILES)"

rel14-equivalence: $(REL14)/1_synth.v
	$(REL14_EQUIVALENCE_ENV) $(call run_equivalence,$<,$(REL14)/equivalence_synth)

rel14-equivalence-route: $(REL14)/5_route.odb
	$(REL14_EQUIVALENCE_ENV) $(call run_equivalence,$(REL14)/5_route.v,$(REL14)/equivalence_route)

rel14-equivalence-final: $(REL14_FINAL)/6_final.gds
	$(REL14_EQUIVALENCE_ENV) $(call run_equivalence,$(REL14_FINAL)/6_final.v,$(REL14_FINAL)/equivalence_final)

# Own checks on the release 1.4 layout
rel14-early: $(REL14)/3_place.odb
	signoff run $(REL14_SIGNOFF) --early $(REL14)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rel14-early

rel14-xcheck: $(REL14_SRC)/dpda_xcheck.f
	@mkdir -p $(REL14)/xcheck
	$(call run_xcheck_files,$(REL14_SRC)/dpda_xcheck.f) 2>&1 | tee $(REL14)/xcheck/xcheck.log

rel14-rules: $(REL14_SRC)/design.json
	RTL_DIR=$(REL14_SRC)/rtl TB_DIR=$(REL14_SRC)/tb DESIGN_JSON=$(REL14_SRC)/design.json RULES_EXTRA=eco12/rules.sv \
	  BUILD_DIR=$(CURDIR)/$(REL14)/rules JOBS=$(NUM_CORES) tests/rules/run.sh

rel14-rules-four-state: $(REL14_SRC)/design.json
	RTL_DIR=$(REL14_SRC)/rtl TB_DIR=$(REL14_SRC)/tb DESIGN_JSON=$(REL14_SRC)/design.json RULES_EXTRA=eco12/rules.sv \
	  BUILD_DIR=$(CURDIR)/$(REL14)/rules_poppy tools/rules_sim.sh

rel14-scan-shift: $(REL14_FINAL)/6_final.gds
	$(MAKE) scan-shift SCAN_BUILD=$(REL14_FINAL)/scan SCAN_NETLIST=$(REL14_FINAL)/6_final.v SCAN_CHAINS=$(REL14)/scan_chains.txt

rel14-floorplan-check: $(REL14_FINAL)/6_final.gds
	@mkdir -p $(REL14_FINAL)/reports
	LAYOUT_FILE=$(REL14_FINAL)/6_final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(REL14_FINAL)/reports/check_floorplan.txt

rel14-slvt: $(REL14_FINAL)/6_final.gds
	@mkdir -p $(REL14_FINAL)/reports
	tclsh scripts/slvt_share.tcl $(REL14_FINAL)/6_final.def | tee $(REL14_FINAL)/reports/slvt.txt

rel14-pictures: $(REL14_FINAL)/6_final.gds
	QT_QPA_PLATFORM=offscreen LAYOUT_FILE=$(REL14_FINAL)/6_final.def PICTURE_FILE=$(REL14_FINAL)/6_final.png \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

rel14-checks: rel14 rel14-views rel14-equivalence rel14-equivalence-route rel14-equivalence-final rel14-xcheck \
              rel14-rules rel14-rules-four-state rel14-scan-shift rel14-floorplan-check rel14-slvt

# Whole sign-off run, alone and at four jobs
rel14-signoff: rel14-checks
	signoff run $(REL14_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_rel14

# The release run, on the release commit: every check of the whole run, with nothing open
rel14-release: rel14-checks
	signoff run $(REL14_SIGNOFF) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_rel14-release

# Function checks of release 1.4, for CI
rel14-ci-function: $(REL14_SRC)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(REL14_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(SIGNOFF_OUT)/ci-rel14-function > $(SIGNOFF_OUT)/ci-rel14-function.log 2>&1 \
	  || { tail -n 40 $(SIGNOFF_OUT)/ci-rel14-function.log; exit 1; }
	tail -n 12 $(SIGNOFF_OUT)/ci-rel14-function.log

# Release 1.4 through detailed routing with its early and floorplan checks, and the
# equivalence of its routed netlist, for CI
rel14-ci-flow:
	$(MAKE) rel14-place
	$(MAKE) rel14-early
	$(MAKE) rel14-route
	$(MAKE) rel14-equivalence-route
