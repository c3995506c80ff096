# Placement stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the floorplan
read_design_lefs
read_design_libraries
read_db $results_dir/2_floorplan.odb
read_sdc $sdc_file
set_design_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Buffer the ports
# Sign-off wants a cell between every switching port and the logic, and
# link_in_valid went straight into the link's logic without one.
buffer_ports

# Place globally, timing driven
puts "place: first global placement"
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
puts "place: global placement with the chains"
global_placement -incremental -timing_driven -density $place_density

# Repair slew, capacitance and fanout
# This also builds the buffer tree on scan_en.
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
# Memory outputs cross the stream channels to the spine registers, and the
# estimate there is only met once those wires get proper drivers.
puts "place: setup repair"
repair_timing -setup

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/3_place_paths.txt
report_checks -path_delay max -group_path_count 5 -digits 1

# Report the memory paths
set memory_cells [get_cells -filter "is_memory || is_macro" *u_macro]
report_checks -path_delay max -from $memory_cells -group_path_count 3 -digits 1 -format end
report_checks -path_delay max -to $memory_cells -group_path_count 3 -digits 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the placement
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
puts "place: wrote $results_dir/3_place.odb"

# Report utilization by region
source [file join $project_dir scripts utilization.tcl]
