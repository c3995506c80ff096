# Register read-back ECO on the routed release layout
# Everything the ECO builds lies in build/eco, so that no edit here reruns a stage
# of the release in build/dpda.

include tools/eco.mk

ECO            := build/eco
ECO_SRC        := $(ECO)/src
ECO_STAMPS     := $(ECO)/stamps
ECO_LOGS       := $(ECO)/logs
ECO_SIGNOFF    := signoff/dpda_eco.toml
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_ENV         = RESULTS_DIR=$(CURDIR)/$(ECO) REPORTS_DIR=$(CURDIR)/$(ECO)/reports \
                  ECO_RESULTS_DIR=$(CURDIR)/$(ECO) RELEASE_RESULTS_DIR=$(CURDIR)/$(RESULTS) \
                  SYNTH_NETLIST=$(CURDIR)/$(ECO)/1_synth.v ECO_HOOKS=$(CURDIR)/$(ECO_HOOKS)

.PHONY: eco eco-src eco-synth eco-route eco-finish eco-views eco-equivalence eco-equivalence-route eco-xcheck \
        eco-scan-shift eco-floorplan-check eco-slvt eco-signoff eco-ir-alignments eco-ci-function

eco: eco-finish

# Patched copy of the sources
eco-src: $(ECO_STAMPS)/src
$(ECO_STAMPS)/src: eco/prepare.py eco/rtl.patch eco/tb.patch eco/bench.json design.json $(RTL_FILES) \
                   $(wildcard tb/*.sv) tests/xcheck/dpda_xcheck.f
	@mkdir -p $(ECO_STAMPS)
	python3 eco/prepare.py --out $(ECO_SRC)
	@touch $@
$(ECO_RTL_FILES) $(ECO_SRC)/design.json $(ECO_SRC)/dpda_xcheck.f: $(ECO_STAMPS)/src ;

# Content stamps, as for the release stages
$(ECO_STAMPS)/synth.md5: $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk tools/eco.mk FORCE
	$(refresh_stamp)
$(ECO_STAMPS)/target.md5: $(ECO)/1_synth.v $(RESULTS)/5_route.odb eco/release_scan.tcl eco/target_netlist.tcl \
                          flow/scan_swap.tcl flow/settings.tcl FORCE
	$(refresh_stamp)
$(ECO_STAMPS)/route.md5: $(ECO)/target.v eco/eco.tcl $(ECO_HOOKS) $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(ECO_STAMPS)/finish.md5: $(ECO)/5_route.odb flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)
$(ECO_STAMPS)/views.md5: $(ECO)/6_final.odb $(ECO)/6_final.gds flow/views.tcl $(LAYOUT_COMMON) FORCE
	$(refresh_stamp)

# Synthesis of the patched RTL, with the release's script
eco-synth: $(ECO)/1_synth.v
$(ECO)/1_synth.v: $(ECO_STAMPS)/synth.md5
	@mkdir -p $(ECO_LOGS) $(ECO)/reports
	$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" $(run_synthesis) 2>&1 | tee $(ECO_LOGS)/1_synth.log

# Target netlist: the new logic with the release layout's registers and chains
$(ECO)/target.v: $(ECO_STAMPS)/target.md5
	$(ECO_ENV) $(call run_layout_log,$(ECO_LOGS)/release_scan.log,eco/release_scan.tcl)
	$(ECO_ENV) $(call run_layout_log,$(ECO_LOGS)/target_netlist.log,eco/target_netlist.tcl)

# ECO on the routed release layout, then the release's finishing stage
eco-route: $(ECO)/5_route.odb
$(ECO)/5_route.odb: $(ECO_STAMPS)/route.md5
	$(ECO_ENV) $(call run_layout_log,$(ECO_LOGS)/5_eco.log,eco/eco.tcl)

eco-finish: $(ECO)/6_final.gds
$(ECO)/6_final.odb $(ECO)/6_final.gds &: $(ECO_STAMPS)/finish.md5
	$(ECO_ENV) $(call run_layout_log,$(ECO_LOGS)/6_final.log,flow/finish.tcl)

# Hand-off views of the ECO layout
ECO_VIEWS        := $(ECO)/views
ECO_BLOCK_VIEWS  := $(addprefix $(ECO_VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
ECO_TIMING_VIEWS := $(addprefix $(ECO_VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

eco-views: $(ECO_BLOCK_VIEWS) $(ECO_TIMING_VIEWS)
$(ECO_BLOCK_VIEWS) &: $(ECO_STAMPS)/views.md5
	@mkdir -p $(ECO_VIEWS)
	$(ECO_ENV) VIEW_SESSION=block $(call run_layout_log,$(ECO_LOGS)/7_views_block.log,flow/views.tcl)

$(ECO_TIMING_VIEWS): $(ECO_VIEWS)/$(DESIGN_TOP)_%: $(ECO_VIEWS)/$(DESIGN_TOP)_max.spef $(ECO_VIEWS)/$(DESIGN_TOP)_min.spef
	$(ECO_ENV) VIEW_SESSION=$(basename $*) $(call run_layout_log,$(ECO_LOGS)/7_views_$(basename $*).log,flow/views.tcl)

# Equivalence of the final ECO netlist with the patched RTL
eco-equivalence: $(ECO)/6_final.gds
	$(EQUIVALENCE_ENV) SYNTH_STAGES=$(ECO)/synth_stages RTL_FILES="$(ECO_RTL_FILES)" \
	  $(call run_equivalence,$(ECO)/6_final.v,$(ECO)/equivalence_final)

eco-equivalence-route: $(ECO)/5_route.odb
	$(EQUIVALENCE_ENV) SYNTH_STAGES=$(ECO)/synth_stages RTL_FILES="$(ECO_RTL_FILES)" \
	  $(call run_equivalence,$(ECO)/5_route.v,$(ECO)/equivalence_route)

# Own checks on the ECO layout
eco-xcheck: $(ECO_SRC)/dpda_xcheck.f
	@mkdir -p $(ECO)/xcheck
	$(call run_xcheck_files,$(ECO_SRC)/dpda_xcheck.f) 2>&1 | tee $(ECO)/xcheck/xcheck.log

eco-scan-shift: $(ECO)/6_final.gds
	$(MAKE) scan-shift SCAN_BUILD=$(ECO)/scan SCAN_NETLIST=$(ECO)/6_final.v SCAN_CHAINS=$(ECO)/scan_chains.txt

eco-floorplan-check: $(ECO)/5_route.odb
	LAYOUT_FILE=$(ECO)/5_route.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO)/reports/check_floorplan.txt

eco-slvt: $(ECO)/6_final.gds
	tclsh scripts/slvt_share.tcl $(ECO)/6_final.def | tee $(ECO)/reports/slvt.txt

eco-signoff: eco-finish eco-views eco-equivalence eco-xcheck eco-scan-shift eco-floorplan-check eco-slvt
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_eco
	$(MAKE) eco-ir-alignments

eco-ir-alignments:
	$(MAKE) ir-alignments SIGNOFF=$(ECO_SIGNOFF) SIGNOFF_OUT=$(SIGNOFF_OUT)/dpda_eco-ir

# Function checks of the patched design, for CI
eco-ci-function: $(ECO_SRC)/design.json
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(SIGNOFF_OUT)/ci-eco-function > $(SIGNOFF_OUT)/ci-eco-function.log 2>&1 \
	  || { tail -n 40 $(SIGNOFF_OUT)/ci-eco-function.log; exit 1; }
	tail -n 12 $(SIGNOFF_OUT)/ci-eco-function.log
