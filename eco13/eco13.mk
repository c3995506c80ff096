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

.PHONY: eco13 eco13-views eco13-equivalence eco13-scan-shift eco13-floorplan-check eco13-slvt eco13-checks \
        eco13-signoff eco13-release eco13-ci-flow eco13-drop-sweep eco12-drop-sweep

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

eco13-checks: eco12-finish eco13 eco13-views eco13-equivalence eco12-xcheck eco12-rules eco12-rules-four-state \
              eco13-scan-shift eco13-floorplan-check eco13-slvt

eco13-signoff: eco13-checks
	signoff run $(ECO13_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_eco13

# The release run, on the release commit: every check of the whole run, with nothing open
eco13-release: eco13-checks
	signoff run $(ECO13_SIGNOFF) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dpda_eco13-release

# Release 1.3's stage and the equivalence of its netlist, for CI
eco13-ci-flow:
	$(MAKE) eco12-finish
	$(MAKE) eco13
	$(MAKE) eco13-equivalence

# Drop at every alignment of the bump array (scripts/drop_sweep.py; run record Drop at
# every bump alignment)
# 1. One sign-off power result gives each instance's power.
# 2. The router's estimate solves every cell of one period of alignments.
# 3. Sign-off's power and drop checks judge the calibration alignments, two at a time, and
#    the estimate and OpenROAD's solver solve the same cells.
# 4. OpenROAD's solver, which reads as sign-off does, solves every cell that the calibrated
#    estimate cannot rule out from reaching the largest drop known or 3%, whichever is
#    less, with the estimate's worst cell of every fourth east interval, in two rounds (the
#    second with the deviation seen in the first), and then north samples 0.25 um apart
#    around the worst cells.
# The worst cell of each net is then judged by sign-off with make SWEEP_JUDGE="E,N ...".
SWEEP_OUT        := build/sweep
SWEEP_WORKERS    ?= 10
SWEEP_EXACT      ?= 8
SWEEP_NORTH_STEP ?= 1.0
SWEEP_ROUTER      = --tool "$(LAYOUT_TOOL) -no_init -no_splash -exit -threads 1"
SWEEP_OPENROAD    = --tool "openroad -no_init -no_splash -exit -threads 1" --voltage-files
# Calibration alignments, east and north in um, each with a feed set of its own
SWEEP_CALIBRATION ?= 22,5 22,6.25 1,18.75 39.43,6.9043 0.93,17.4043
# $(1) name, $(2) configuration, $(3) DEF, $(4) database
define drop_sweep
	@mkdir -p $(SIGNOFF_OUT) $(SWEEP_OUT)/$(1)/router $(SWEEP_OUT)/$(1)/cal_router $(SWEEP_OUT)/$(1)/cal_exact
	signoff run $(2) --only power -j 2 --out $(SIGNOFF_OUT)/$(1)-power > $(SIGNOFF_OUT)/$(1)-power.log 2>&1 \
	  || { tail -n 20 $(SIGNOFF_OUT)/$(1)-power.log; exit 1; }
	python3 scripts/drop_sweep.py power --instances $(SIGNOFF_OUT)/$(1)-power/power/instances.tsv \
	  --limits signoff/dpda.limits.toml --out $(SWEEP_OUT)/$(1)/power.txt
	python3 scripts/drop_sweep.py cells $(3) --out $(SWEEP_OUT)/$(1)/router --north-step $(SWEEP_NORTH_STEP)
	python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1)/router --power $(SWEEP_OUT)/$(1)/power.txt --odb $(4) \
	  $(SWEEP_ROUTER) --workers $(SWEEP_WORKERS)
	python3 scripts/drop_sweep.py cells $(3) --out $(SWEEP_OUT)/$(1)/cal_router --points $(SWEEP_CALIBRATION)
	python3 scripts/drop_sweep.py cells $(3) --out $(SWEEP_OUT)/$(1)/cal_exact --points $(SWEEP_CALIBRATION)
	python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1)/cal_router --power $(SWEEP_OUT)/$(1)/power.txt --odb $(4) \
	  $(SWEEP_ROUTER) --voltage-files --workers 2
	python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1)/cal_exact --power $(SWEEP_OUT)/$(1)/power.txt --def $(3) \
	  $(SWEEP_OPENROAD) --workers $(SWEEP_EXACT)
	$(MAKE) drop-judge SWEEP_NAME=$(1) SWEEP_CONFIG=$(2) SWEEP_DEF=$(3) SWEEP_JUDGE="$(SWEEP_CALIBRATION)"
	python3 scripts/drop_sweep.py calibrate $(SWEEP_OUT)/$(1)/judged.csv router=$(SWEEP_OUT)/$(1)/cal_router/results.csv \
	  openroad=$(SWEEP_OUT)/$(1)/cal_exact/results.csv --out $(SWEEP_OUT)/$(1)/bounds.json | tee $(SWEEP_OUT)/$(1)/calibration.txt
	set -e; exact=""; for round in 1 2; do \
	  mkdir -p $(SWEEP_OUT)/$(1)/exact$$round; \
	  python3 scripts/drop_sweep.py select $(SWEEP_OUT)/$(1)/router/results.csv --bounds $(SWEEP_OUT)/$(1)/bounds.json \
	    --exact $$exact --spread 4 --limit 3 --out $(SWEEP_OUT)/$(1)/exact$$round/only.csv; \
	  if [ $$(wc -l < $(SWEEP_OUT)/$(1)/exact$$round/only.csv) -le 1 ]; then break; fi; \
	  python3 scripts/drop_sweep.py cells $(3) --out $(SWEEP_OUT)/$(1)/exact$$round --only $(SWEEP_OUT)/$(1)/exact$$round/only.csv \
	    --north-step $(SWEEP_NORTH_STEP); \
	  python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1)/exact$$round --power $(SWEEP_OUT)/$(1)/power.txt --def $(3) \
	    $(SWEEP_OPENROAD) --workers $(SWEEP_EXACT); \
	  exact="$$exact $(SWEEP_OUT)/$(1)/exact$$round/results.csv"; \
	done; \
	python3 scripts/drop_sweep.py merge $$exact --out $(SWEEP_OUT)/$(1)/exact.csv
	@mkdir -p $(SWEEP_OUT)/$(1)/refine
	python3 scripts/drop_sweep.py refine $(SWEEP_OUT)/$(1)/exact.csv --results $(SWEEP_OUT)/$(1)/router/results.csv \
	  --out $(SWEEP_OUT)/$(1)/refine/points.csv
	python3 scripts/drop_sweep.py cells $(3) --out $(SWEEP_OUT)/$(1)/refine --north-points $(SWEEP_OUT)/$(1)/refine/points.csv
	python3 scripts/drop_sweep.py run --out $(SWEEP_OUT)/$(1)/refine --power $(SWEEP_OUT)/$(1)/power.txt --def $(3) \
	  $(SWEEP_OPENROAD) --workers $(SWEEP_EXACT)
	python3 scripts/drop_sweep.py merge $(SWEEP_OUT)/$(1)/exact.csv $(SWEEP_OUT)/$(1)/refine/results.csv \
	  --out $(SWEEP_OUT)/$(1)/exact.csv
	python3 scripts/drop_sweep.py report $(SWEEP_OUT)/$(1)/exact.csv | tee $(SWEEP_OUT)/$(1)/report.txt
endef

# Sign-off's power and drop checks at the alignments of SWEEP_JUDGE, two at a time, each
# with a sources file written from the layout; judged.csv collects each net's drop
.PHONY: drop-judge
drop-judge:
	@mkdir -p $(SIGNOFF_OUT) $(SWEEP_OUT)/$(SWEEP_NAME)
	for point in $(SWEEP_JUDGE); do \
	  python3 scripts/power_sources.py $(SWEEP_DEF) --pitch 50 --pad 16 --shift $${point/,/ } \
	    > signoff/dpda.sources.$${point/,/_}.toml; \
	done
	printf '%s\n' $(SWEEP_JUDGE) | xargs -P 2 -I '{}' bash -c 'tag=$$(echo {} | tr , _); \
	  signoff run $(SWEEP_CONFIG) --only power,ir -D bumps=$$tag -j 2 --out $(SIGNOFF_OUT)/$(SWEEP_NAME)-ir-$$tag \
	    > $(SIGNOFF_OUT)/$(SWEEP_NAME)-ir-$$tag.log 2>&1; tail -n 4 $(SIGNOFF_OUT)/$(SWEEP_NAME)-ir-$$tag.log'
	python3 scripts/drop_sweep.py signoff $(foreach point,$(SWEEP_JUDGE),$(point)=$(SIGNOFF_OUT)/$(SWEEP_NAME)-ir-$(subst $(comma),_,$(point))) \
	  > $(SWEEP_OUT)/$(SWEEP_NAME)/judged.csv

eco12-drop-sweep: $(ECO12)/6_final.gds
	$(call drop_sweep,dpda_eco12,$(ECO12_SIGNOFF),$(ECO12)/6_final.def,$(ECO12)/6_final.odb)

eco13-drop-sweep: $(ECO13)/6_final.gds
	$(call drop_sweep,dpda_eco13,$(ECO13_SIGNOFF),$(ECO13)/6_final.def,$(ECO13)/6_final.odb)
