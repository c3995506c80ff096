# Registers, chains and places of release 1.1's layout

source [file join [file dirname [info script]] .. eco release_scan.tcl]

# Write the place of each register, in microns
set place_file [open $eco_dir/release_places.txt w]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  puts $place_file [list [$inst getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $place_file
puts "release_layout: places written to $eco_dir/release_places.txt"
