# Routing stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the clock tree at both corners
define_corners slow fast
read_design_lefs
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  read_liberty -corner fast $lib
}
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_design_parasitics
set_dont_use $dont_use_cells

# Keep signals on M2 to M7
# M8 and M9 carry only the power straps. Pin access may still drop to M1. M2 holds the
# rails beside M1, so half of its capacity is held back.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25

# Route globally
# Overflow stops the stage here, before detailed routing.
puts "route: global routing"
set congestion_file $results_dir/5_1_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  puts "route: global routing failed: $message"
  write_db $results_dir/5_1_grt_failed.odb
  write_def $results_dir/5_1_grt_failed.def
  error "route: global routing left overflow, see $congestion_file"
}

# Time on the global routes
estimate_parasitics -global_routing
puts "route: timing at global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair at global route
# Setup is repaired at SS and hold at FF, and the touched nets are routed again. The nets
# behind scan_en, which the functional constraints hold constant, get a repair of their own.
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable_design
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# Report timing at global route
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "route: corner $corner at global route"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/5_1_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scan_enable_limits
report_design_area
write_db $results_dir/5_1_grt.odb

# Stop unless timing is nearly met
# Detailed routing of a layout that misses by more than this costs its run time for nothing.
set slack_floor -20
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: worst setup slack %.1f ps, hold slack %.1f ps at global route" $setup_slack $hold_slack]
if {$setup_slack < $slack_floor || $hold_slack < $slack_floor} {
  error "route: timing at global route is below $slack_floor ps, detailed routing skipped"
}

# Check antennas on the global routes
check_antennas

# Route in detail
puts "route: detailed routing"
set drc_file $results_dir/5_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "route: [drt::detailed_route_num_drvs] router violations after the first route"

# Repair on extracted parasitics
# Hold into the macros' data pins reads a few ps worse on the extracted wires than on the
# global routes, so the last hold repair is made here and routed again.
set extraction_rules $platform_dir/rcx_patterns.rules
layout_repair_routed $extraction_rules 2
detailed_route -check_only -output_drc $drc_file
set violation_count [drt::detailed_route_num_drvs]
puts "route: $violation_count router violations left"
check_antennas -report_file $results_dir/5_route_antenna.rpt
puts "route: [layout_wiring_faults] wiring faults"

# Save the routing before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def
write_verilog $results_dir/5_route.v
puts "route: wrote $results_dir/5_route.odb"

# Time the extracted layout at both corners
# The extraction reaches the timer only through the SPEF file.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef
foreach corner {slow fast} {
  puts "route: corner $corner after detailed routing"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/5_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scan_enable_limits

# Measure the routed clock
set clock_report_tag 5_route
source [file join $project_dir scripts clock_report.tcl]

if {$violation_count > 0} {
  error "route: $violation_count router violations"
}
