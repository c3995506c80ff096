# Registers and scan chains of the release layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set release_dir [setting_from_env RELEASE_RESULTS_DIR $project_dir/build/dpda]
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco]

read_design_lefs
read_design_libraries
read_db $release_dir/5_route.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# Write each register's cell and each scan flop's source
set register_file [open $eco_dir/release_registers.txt w]
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set source {}
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL"} {
    set source [scan_source_of [$scan_input getNet]]
    if {$source eq {}} {
      error "release_scan: no source found for the scan input of [$inst getName]"
    }
    incr flop_count
  }
  puts $register_file [list [$inst getName] $master {*}$source]
}
close $register_file

# Write the source of each scan output
set output_file [open $eco_dir/release_scan_outputs.txt w]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_port_out\\\[*" [$bterm getName]]} {
    puts $output_file [list [$bterm getName] {*}[scan_source_of [$bterm getNet]]]
  }
}
close $output_file
puts "release_scan: $flop_count scan flops written to $eco_dir/release_registers.txt"
