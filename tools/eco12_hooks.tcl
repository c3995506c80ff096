# Router steps of the release 1.2 ECO stage
# eco12/eco.tcl calls these procs for the steps that have no OpenROAD command.

# Take on the target netlist as release 1.1 did, but read the constraints again once it
# is in, because the bound on the new synchronizer names cells that only the target has
proc eco12_take_netlist {netlist_file sdc_file extraction_rules setup_margin} {
  update_layout -sdc $sdc_file -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    $netlist_file
}

# Repair on extracted parasitics, padding only the ends that miss hold
# By default the repair also pads release paths that meet hold narrowly, which put 172
# buffers on paths that the edit never touched.
proc eco12_repair_routed {extraction_rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $extraction_rules]
}
