# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# West edge, level with the spine
# The capture group starts just below the stream row, with compute_clk at its center.
set west_order [concat \
  [port_bits cap_fb_valid] [lreverse [port_bits cap_fb_data*]] [port_bits compute_rst_n] \
  [port_bits compute_clk] \
  [port_bits cap_pd_valid] [lreverse [port_bits cap_pd_data*]]]
# Platform track grid of M4 and M5
set m4_pitch 0.048
set m4_offset 0.012
set pitch [expr {$pin_pitch_tracks * $m4_pitch}]
set first_track [expr {int(floor(($row_y - $west_pin_gap - $m4_offset) / $m4_pitch))}]
set y [expr {$m4_offset + $first_track * $m4_pitch}]
foreach name $west_order {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] \
    -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "pins: %d on the west edge, from y %.2f down to %.2f" \
  [llength $west_order] [expr {$m4_offset + $first_track * $m4_pitch}] [expr {$y + $pitch}]]

# South edge, west of center
set south_order [concat \
  [port_bits scan_en] [port_bits scan_in*] \
  [port_bits link_in_valid] [port_bits link_in_data*] [port_bits link_in_ready] \
  [port_bits fabric_rst_n] [port_bits fabric_clk] \
  [port_bits link_out_valid] [port_bits link_out_data*] [port_bits link_out_ready] \
  [port_bits scan_out*]]
set m5_pitch 0.048
set m5_offset 0.012
set pitch [expr {$pin_pitch_tracks * $m5_pitch}]
set center_x [expr {$south_pin_center_fraction * $die_ux}]
set start_x [expr {$center_x - 0.5 * $pitch * ([llength $south_order] - 1)}]
set x [expr {$m5_offset + round(($start_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
foreach name $south_order {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] \
    -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d on the south edge, from x %.2f to %.2f" \
  [llength $south_order] [expr {$x - $pitch * [llength $south_order]}] [expr {$x - $pitch}]]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports have no place"
}
