# Stream and delay-line paths into the lanes

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout_file [setting_from_env LAYOUT_FILE $results_dir/5_route.def]
set spef_file [setting_from_env SPEF_FILE ""]

# Read the layout at SS
read_design_lefs
read_design_libraries
puts "fanout_paths: reading $layout_file"
read_def $layout_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_design_parasitics
if {$spef_file ne ""} {
  puts "fanout_paths: reading $spef_file"
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Report the worst path into each lane's operand registers
# a_input takes a tap of the shared lag delay line, b_input a B stream register.
set lane_count [llength [get_cells u_correlator.lanes*.gate.gate]]
if {$lane_count == 0} {
  error "fanout_paths: no lanes found"
}
puts [format "%-6s %-10s %10s" lane operand "slack (ps)"]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach operand {a_input b_input} {
    set pins [get_pins "u_correlator.lanes?$lane?.lane.${operand}*/D"]
    if {[llength $pins] == 0} {
      error "fanout_paths: lane $lane has no $operand registers"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    puts [format "%-6d %-10s %10.1f" $lane $operand [expr {[$path slack] * 1e12}]]
  }
}

# Show the worst of them in full
report_checks -to [get_pins u_correlator.lanes*.lane.*_input*/D] -path_delay max -fields {fanout cap slew} -digits 1
