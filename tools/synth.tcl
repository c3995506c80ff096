# Synthesis of dpda

set top $env(DESIGN_TOP)
set results_dir $env(RESULTS_DIR)
set reports_dir $env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
puts "synth: $top with LANES=$env(LANES), [llength $env(RTL_FILES)] RTL files"

set_thread_count $env(NUM_CORES)

# Read the slow corner, LVT first
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the memories, typical view only
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Keep scan-ready cells only
# DFFHQx4 and DFFLQx4 have no scan twin, and the small *xp* cells block pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the wires of the process
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {compute_rst_n fabric_rst_n}

# Weigh leakage so that SLVT goes only where timing needs it.
set_layout_estimate -figures [list leak_price $env(SLVT_LEAK_PRICE)]

# Read the design
read_rtl -top $top -parameter LANES=$env(LANES) {*}$env(RTL_FILES)
link_design

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesize
synthesize -effort $env(SYNTH_EFFORT) -stages $results_dir/synth_stages
report_results > $reports_dir/synth_results.txt
report_cell_usage > $reports_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports_dir/synth_paths.txt
report_estimate > $reports_dir/synth_estimate.txt
report_self_check > $reports_dir/synth_self_check.txt

# Write the netlist
write_netlist $results_dir/1_synth.v
puts "synth: wrote $results_dir/1_synth.v"
