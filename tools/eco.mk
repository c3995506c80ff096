# Team tools for the ECO of release 1.1

# Layout session with its log at a given path
run_layout_log    = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(1) $(2)

# Router steps of the ECO stage
ECO_HOOKS        := tools/eco_hooks.tcl

# Four-state reset check on a given file list
run_xcheck_files  = $(SIMULATOR_TOOL) sim -f $(1) --top dpda_xcheck_tb --seed $(XCHECK_SEED) --threads $(NUM_CORES) $(XCHECK_ARGS)
