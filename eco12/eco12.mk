# Release 1.2 ECO on release 1.1's routed layout

include tools/eco12.mk

# Build folder
# Everything here is built in build/eco12, so that no edit reruns a stage of release
# 1.0 or 1.1.
ECO12             := build/eco12
ECO12_SRC         := $(ECO12)/src
ECO12_STAMPS      := $(ECO12)/stamps
ECO12_LOGS        := $(ECO12)/logs
ECO12_SIGNOFF     := signoff/dpda_eco12.toml
ECO12_RTL_FILES   := $(addprefix $(ECO12_SRC)/,$(RTL_FILES))
ECO12_FUNC_SDC    := $(ECO12)/dpda_func.sdc
ECO12_SHIFT_SDC   := $(ECO12)/dpda_shift.sdc
ECO12_ENV          = RESULTS_DIR=$(CURDIR)/$(ECO12) REPORTS_DIR=$(CURDIR)/$(ECO12)/reports \
                     ECO_RESULTS_DIR=$(CURDIR)/$(ECO12) RELEASE_RESULTS_DIR=$(CURDIR)/$(ECO) \
                     SYNTH_NETLIST=$(CURDIR)/$(ECO12)/1_synth.v ECO12_HOOKS=$(CURDIR)/$(ECO12_HOOKS) \
                     SDC_FILE=$(CURDIR)/$(ECO12_FUNC_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(ECO12_SHIFT_SDC)
ECO12_LAYOUT_COMMON := $(filter-out $(FUNC_SDC) $(SHIFT_SDC),$(LAYOUT_COMMON)) $(ECO12_FUNC_SDC) $(ECO12_SHIFT_SDC)

.PHONY: eco12 eco12-src eco12-synth eco12-route eco12-finish eco12-views eco12-equivalence eco12-equivalence-route \
        eco12-xcheck eco12-rules eco12-rules-four-state eco12-scan-shift eco12-floorplan-check eco12-slvt eco12-signoff eco12-ir-alignments \
        eco12-ci-function

eco12: eco12-finish

# Patched copy of the sources
eco12-src: $(ECO12_STAMPS)/src
$(ECO12_STAMPS)/src: eco12/prepare.py eco/prepare.py eco/rtl.patch eco/tb.patch eco/bench.json eco12/rtl.patch \
                     $(wildcard eco12/tb.patch eco12/bench.json) design.json $(RTL_FILES) $(wildcard tb/*.sv) \
                     tests/xcheck/dpda_xcheck.f
	@mkdir -p $(ECO12_STAMPS)
	python3 eco12/prepare.py --out $(ECO12_SRC)
	@touch $@
$(ECO12_RTL_FILES) $(ECO12_SRC)/design.json $(ECO12_SRC)/dpda_xcheck.f: $(ECO12_STAMPS)/src ;

# Release constraints with the new crossing
$(ECO12)/dpda_%.sdc: constraints/dpda_%.sdc eco12/dpda_%.sdc
	@mkdir -p $(ECO12)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps, as for the release stages
$(ECO12_STAMPS)/synth.md5: $(ECO12_RTL_FILES) $(ECO12_FUNC_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(refresh_stamp)
$(ECO12_STAMPS)/target.md5: $(ECO12)/1_synth.v $(ECO)/5_route.odb eco/release_scan.tcl eco/scan_trace.tcl \
                            eco12/release_layout.tcl eco12/target_netlist.tcl flow/scan_swap.tcl flow/settings.tcl FORCE
	$(refresh_stamp)
$(ECO12_STAMPS)/route.md5: $(ECO12)/target.v $(ECO12)/added_registers.txt $(ECO12)/scan_insertions.txt eco12/eco.tcl \
                           eco/scan_trace.tcl scripts/clock_report.tcl $(ECO12_HOOKS) $(ECO12_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(ECO12_STAMPS)/finish.md5: $(ECO12)/5_route.odb flow/finish.tcl $(ECO12_LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(ECO12_STAMPS)/views.md5: $(ECO12)/6_final.odb $(ECO12)/6_final.gds flow/views.tcl $(ECO12_LAYOUT_COMMON) FORCE
	$(refresh_stamp)

# Synthesis of the patched RTL, with the release's script
eco12-synth: $(ECO12)/1_synth.v
$(ECO12)/1_synth.v: $(ECO12_STAMPS)/synth.md5
	@mkdir -p $(ECO12_LOGS) $(ECO12)/reports
	$(ECO12_ENV) RTL_FILES="$(ECO12_RTL_FILES)" $(run_synthesis) 2>&1 | tee $(ECO12_LOGS)/1_synth.log

# Target netlist: the new logic with release 1.1's registers and chains, and the new flops stitched in
$(ECO12)/target.v: $(ECO12_STAMPS)/target.md5
	$(ECO12_ENV) $(call run_layout_log,$(ECO12_LOGS)/release_layout.log,eco12/release_layout.tcl)
	$(ECO12_ENV) $(call run_layout_log,$(ECO12_LOGS)/target_netlist.log,eco12/target_netlist.tcl)
$(ECO12)/added_registers.txt $(ECO12)/scan_insertions.txt: $(ECO12)/target.v ;

# ECO on release 1.1's routed layout, then the release's finishing stage
eco12-route: $(ECO12)/5_route.odb
$(ECO12)/5_route.odb: $(ECO12_STAMPS)/route.md5
	$(ECO12_ENV) $(call run_layout_log,$(ECO12_LOGS)/5_eco.log,eco12/eco.tcl)

eco12-finish: $(ECO12)/6_final.gds
$(ECO12)/6_final.odb $(ECO12)/6_final.gds &: $(ECO12_STAMPS)/finish.md5
	$(ECO12_ENV) $(call run_layout_log,$(ECO12_LOGS)/6_final.log,flow/finish.tcl)

# Hand-off views of the release 1.2 layout
ECO12_VIEWS        := $(ECO12)/views
ECO12_BLOCK_VIEWS  := $(addprefix $(ECO12_VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
ECO12_TIMING_VIEWS := $(addprefix $(ECO12_VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

eco12-views: $(ECO12_BLOCK_VIEWS) $(ECO12_TIMING_VIEWS)
$(ECO12_BLOCK_VIEWS) &: $(ECO12_STAMPS)/views.md5
	@mkdir -p $(ECO12_VIEWS)
	$(ECO12_ENV) VIEW_SESSION=block $(call run_layout_log,$(ECO12_LOGS)/7_views_block.log,flow/views.tcl)

$(ECO12_TIMING_VIEWS): $(ECO12_VIEWS)/$(DESIGN_TOP)_%: $(ECO12_VIEWS)/$(DESIGN_TOP)_max.spef $(ECO12_VIEWS)/$(DESIGN_TOP)_min.spef
	$(ECO12_ENV) VIEW_SESSION=$(basename $*) $(call run_layout_log,$(ECO12_LOGS)/7_views_$(basename $*).log,flow/views.tcl)

# Equivalence of the routed and final netlists with the patched RTL
eco12-equivalence: $(ECO12)/6_final.gds
	$(EQUIVALENCE_ENV) SYNTH_STAGES=$(ECO12)/synth_stages RTL_FILES="$(ECO12_RTL_FILES)" \
	  $(call run_equivalence,$(ECO12)/6_final.v,$(ECO12)/equivalence_final)

eco12-equivalence-route: $(ECO12)/5_route.odb
	$(EQUIVALENCE_ENV) SYNTH_STAGES=$(ECO12)/synth_stages RTL_FILES="$(ECO12_RTL_FILES)" \
	  $(call run_equivalence,$(ECO12)/5_route.v,$(ECO12)/equivalence_route)

# Own checks on the release 1.2 layout
eco12-xcheck: $(ECO12_SRC)/dpda_xcheck.f
	@mkdir -p $(ECO12)/xcheck
	$(call run_xcheck_files,$(ECO12_SRC)/dpda_xcheck.f) 2>&1 | tee $(ECO12)/xcheck/xcheck.log

# Top-level bench of release 1.2 with the internal design rules bound, those of
# release 1.0 and the taken count's own
eco12-rules: $(ECO12_SRC)/design.json
	RTL_DIR=$(ECO12_SRC)/rtl TB_DIR=$(ECO12_SRC)/tb DESIGN_JSON=$(ECO12_SRC)/design.json RULES_EXTRA=eco12/rules.sv \
	  BUILD_DIR=$(CURDIR)/$(ECO12)/rules JOBS=$(NUM_CORES) tests/rules/run.sh

eco12-rules-four-state: $(ECO12_SRC)/design.json
	RTL_DIR=$(ECO12_SRC)/rtl TB_DIR=$(ECO12_SRC)/tb DESIGN_JSON=$(ECO12_SRC)/design.json RULES_EXTRA=eco12/rules.sv \
	  BUILD_DIR=$(CURDIR)/$(ECO12)/rules_poppy tools/rules_sim.sh

eco12-scan-shift: $(ECO12)/6_final.gds
	$(MAKE) scan-shift SCAN_BUILD=$(ECO12)/scan SCAN_NETLIST=$(ECO12)/6_final.v SCAN_CHAINS=$(ECO12)/scan_chains.txt

eco12-floorplan-check: $(ECO12)/5_route.odb
	LAYOUT_FILE=$(ECO12)/5_route.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO12)/reports/check_floorplan.txt

eco12-slvt: $(ECO12)/6_final.gds
	tclsh scripts/slvt_share.tcl $(ECO12)/6_final.def | tee $(ECO12)/reports/slvt.txt

eco12-signoff: eco-finish eco12-finish eco12-views eco12-equivalence eco12-xcheck eco12-rules eco12-rules-four-state eco12-scan-shift eco12-floorplan-check eco12-slvt
	signoff run $(ECO12_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_eco12
	$(MAKE) eco12-ir-alignments

eco12-ir-alignments:
	$(MAKE) ir-alignments SIGNOFF=$(ECO12_SIGNOFF) SIGNOFF_OUT=$(SIGNOFF_OUT)/dpda_eco12-ir

# Function checks of release 1.2, for CI
eco12-ci-function: $(ECO12_SRC)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO12_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(SIGNOFF_OUT)/ci-eco12-function > $(SIGNOFF_OUT)/ci-eco12-function.log 2>&1 \
	  || { tail -n 40 $(SIGNOFF_OUT)/ci-eco12-function.log; exit 1; }
	tail -n 12 $(SIGNOFF_OUT)/ci-eco12-function.log
