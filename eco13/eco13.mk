# Release 1.3: grid ECO on release 1.2's final layout

# Build folder
# Everything here is built in build/eco13. The function, netlist, constraints and scan
# chains are release 1.2's, so the checks of the function read release 1.2's sources.
ECO13             := build/eco13
ECO13_STAMPS      := $(ECO13)/stamps
ECO13_LOGS        := $(ECO13)/logs
ECO13_SIGNOFF     := signoff/dpda_eco13.toml
ECO13_ENV          = RESULTS_DIR=$(CURDIR)/$(ECO13) REPORTS_DIR=$(CURDIR)/$(ECO13)/reports \
                     ECO_RESULTS_DIR=$(CURDIR)/$(ECO13) RELEASE_RESULTS_DIR=$(CURDIR)/$(ECO12) \
                     SYNTH_NETLIST=$(CURDIR)/$(ECO12)/1_synth.v \
                     SDC_FILE=$(CURDIR)/$(ECO12_FUNC_SDC) SHIFT_SDC_FILE=$(CURDIR)/$(ECO12_SHIFT_SDC)

.PHONY: eco13 eco13-views eco13-equivalence eco13-scan-shift eco13-floorplan-check eco13-slvt eco13-signoff \
        eco13-release eco13-ci-flow eco13-drop-sweep eco12-drop-sweep eco13-drop-worst

eco13: $(ECO13)/6_final.gds

$(ECO13_STAMPS)/eco.md5: $(ECO12)/6_final.odb eco13/eco.tcl eco13/grid.tcl scripts/clock_report.tcl scripts/merge_gds.py \
                         $(ECO12_LAYOUT_COMMON) FORCE
	@mkdir -p $(ECO13_STAMPS)
	$(refresh_stamp)
$(ECO13_STAMPS)/views.md5: $(ECO13)/6_final.odb $(ECO13)/6_final.gds flow/views.tcl $(ECO12_LAYOUT_COMMON) FORCE
	@mkdir -p $(ECO13_STAMPS)
	$(refresh_stamp)

# The grid edit on release 1.2's final database, checked, timed and streamed out
$(ECO13)/6_final.odb $(ECO13)/6_final.def $(ECO13)/6_final.v $(ECO13)/6_final.gds &: $(ECO13_STAMPS)/eco.md5
	@mkdir -p $(ECO13_LOGS) $(ECO13)/reports
	$(ECO13_ENV) $(call run_layout_log,$(ECO13_LOGS)/6_final.log,eco13/eco.tcl)

# Hand-off views, every one rebuilt from release 1.3's own database
ECO13_VIEWS        := $(ECO13)/views
ECO13_BLOCK_VIEWS  := $(addprefix $(ECO13_VIEWS)/$(DESIGN_TOP),.gds .lef .v _max.spef _min.spef)
ECO13_TIMING_VIEWS := $(addprefix $(ECO13_VIEWS)/$(DESIGN_TOP)_,ss.lib ff.lib func.sdc shift.sdc)

eco13-views: $(ECO13_BLOCK_VIEWS) $(ECO13_TIMING_VIEWS)
$(ECO13_BLOCK_VIEWS) &: $(ECO13_STAMPS)/views.md5
	@mkdir -p $(ECO13_VIEWS) $(ECO13_LOGS)
	$(ECO13_ENV) VIEW_SESSION=block $(call run_layout_log,$(ECO13_LOGS)/7_views_block.log,flow/views.tcl)

$(ECO13_TIMING_VIEWS): $(ECO13_VIEWS)/$(DESIGN_TOP)_%: $(ECO13_VIEWS)/$(DESIGN_TOP)_max.spef $(ECO13_VIEWS)/$(DESIGN_TOP)_min.spef
	$(ECO13_ENV) VIEW_SESSION=$(basename $*) $(call run_layout_log,$(ECO13_LOGS)/7_views_$(basename $*).log,flow/views.tcl)

# Equivalence of release 1.3's final netlist with release 1.2's patched RTL
eco13-equivalence: $(ECO13)/6_final.gds
	$(EQUIVALENCE_ENV) SYNTH_STAGES=$(ECO12)/synth_stages RTL_FILES="$(ECO12_RTL_FILES)" \
	  $(call run_equivalence,$(ECO13)/6_final.v,$(ECO13)/equivalence_final)

# Own checks on the release 1.3 layout; the four-state check after reset and the rules
# benches run on release 1.2's sources, which release 1.3 does not change
eco13-scan-shift: $(ECO13)/6_final.gds
	$(MAKE) scan-shift SCAN_BUILD=$(ECO13)/scan SCAN_NETLIST=$(ECO13)/6_final.v SCAN_CHAINS=$(ECO12)/scan_chains.txt

eco13-floorplan-check: $(ECO13)/6_final.gds
	@mkdir -p $(ECO13)/reports
	LAYOUT_FILE=$(ECO13)/6_final.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO13)/reports/check_floorplan.txt

eco13-slvt: $(ECO13)/6_final.gds
	@mkdir -p $(ECO13)/reports
	tclsh scripts/slvt_share.tcl $(ECO13)/6_final.def | tee $(ECO13)/reports/slvt.txt

eco13-signoff: eco12-finish eco13 eco13-views eco13-equivalence eco12-xcheck eco12-rules eco12-rules-four-state \
               eco13-scan-shift eco13-floorplan-check eco13-slvt
	signoff run $(ECO13_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_eco13

# The release run, on the release commit
eco13-release: eco13-signoff
	signoff run $(ECO13_SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dpda_eco13-release

# Release 1.3's stage and the equivalence of its netlist, for CI
eco13-ci-flow:
	$(MAKE) eco12-finish
	$(MAKE) eco13
	$(MAKE) eco13-equivalence

# Drop at every alignment of the bump array (scripts/drop_sweep.py)
# The estimate solves every cell of the sweep from one sign-off power result; the record
# of the sweep gives its calibration against sign-off and the cells that sign-off judged.
SWEEP_OUT        := build/sweep
SWEEP_WORKERS    ?= 10
SWEEP_NORTH_STEP ?= 0.5
define drop_sweep
	@mkdir -p $(SIGNOFF_OUT) $(SWEEP_OUT)/$(1)
	signoff run $(2) --only power -j 2 --out $(SIGNOFF_OUT)/$(1)-power > $(SIGNOFF_OUT)/$(1)-power.log 2>&1 \
	  || { tail -n 20 $(SIGNOFF_OUT)/$(1)-power.log; exit 1; }
	python3 scripts/drop_sweep.py power --instances $(SIGNOFF_OUT)/$(1)-power/power/instances.tsv \
	  --limits $(3) --out $(SWEEP_OUT)/$(1)/power.txt
	python3 scripts/drop_sweep.py cells $(4) --out $(SWEEP_OUT)/$(1) --north-step $(SWEEP_NORTH_STEP)
	python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1) --power $(SWEEP_OUT)/$(1)/power.txt --odb $(5) \
	  --tool "$(LAYOUT_TOOL) -no_init -no_splash -exit -threads 1" --workers $(SWEEP_WORKERS)
	python3 scripts/drop_sweep.py report $(SWEEP_OUT)/$(1)/results.csv | tee $(SWEEP_OUT)/$(1)/report.txt
endef

eco12-drop-sweep: $(ECO12)/6_final.gds
	$(call drop_sweep,dpda_eco12,$(ECO12_SIGNOFF),signoff/dpda.limits.toml,$(ECO12)/6_final.def,$(ECO12)/6_final.odb)

eco13-drop-sweep: $(ECO13)/6_final.gds
	$(call drop_sweep,dpda_eco13,$(ECO13_SIGNOFF),signoff/dpda.limits.toml,$(ECO13)/6_final.def,$(ECO13)/6_final.odb)
