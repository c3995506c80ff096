# Floorplan stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the synthesized netlist
read_design_lefs
read_design_libraries
read_verilog $netlist_file
link_design $design_name
set_dont_use $dont_use_cells

# Create the outline
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_design_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Compare the outline with the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: netlist cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Place the macros, pins, taps and grid
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

puts "floorplan: inserting taps every $tap_distance um"
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set needed_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
set derived_width [expr {sqrt($needed_area / 1.5)}]
puts [format "floorplan: taps %.0f um2, outline for %.0f%% would be %.1f x %.1f um, set %.2f x %.2f um" \
  $tap_area [expr {100 * $target_utilization}] $derived_width [expr {1.5 * $derived_width}] $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%%" \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

source [file join [file dirname [info script]] pdn.tcl]

# Swap in the scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Save the floorplan
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
write_verilog $results_dir/2_floorplan.v
puts "floorplan: wrote $results_dir/2_floorplan.odb"
