# Router steps of the ECO stage
# eco/eco.tcl calls these procs for the steps that have no OpenROAD command.

# Take on the target netlist: keep what still serves, place and repair the new cells,
# and route them globally
proc eco_take_netlist {netlist_file extraction_rules setup_margin} {
  update_layout -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    $netlist_file
}

# Repair on extracted parasitics, as the routing stage does
proc eco_repair_routed {extraction_rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules]
}
