# Router steps of the layout stages
# flow/route.tcl and flow/finish.tcl call these procs for the steps that have no OpenROAD
# command. flow/settings.tcl sources this file.

# Repair setup, hold and limits on extracted parasitics, and route the repairs
proc layout_repair_routed {extraction_rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules]
}

# Check the routed wiring for opens and dangling wires; returns the number of faults
proc layout_wiring_faults {} {
  return [check_wiring]
}
