# Unit regions of the eight-lane derivative

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Find the band under the stream row
set row_y $core_uy
foreach inst [macros_of fakeram7_2048x39] {
  set row_y [expr {min($row_y, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
set lanes_uy [expr {$row_y - $spine_depth}]
set lanes_ly [expr {$lanes_uy - 2 * $lane_row_height}]

# Instance names keep the netlist's escaped brackets, so the patterns allow a backslash
proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "regions: no instance matches $pattern"
  }
  return $found
}

# Keep a unit's named cells inside a box, which other cells may share
proc add_unit_region {name x1 y1 x2 y2 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "regions: %-8s %5d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] $x1 $y1 $x2 $y2]
}

# Place the lanes as a 4 x 2 array under the spine
# Each column holds a pair of lanes, fed from the spine above it.
set column_width [expr {($core_ux - $core_lx) / 4.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane / 2}]
  set row [expr {$lane % 2}]
  set x1 [expr {$core_lx + $column * $column_width}]
  set y2 [expr {$lanes_uy - $row * $lane_row_height}]
  add_unit_region lane$lane $x1 [expr {$y2 - $lane_row_height}] [expr {$x1 + $column_width}] $y2 \
    [registers_matching "^u_correlator\\.lanes\\\\?\\\[$lane\\\\?\\\]\\."]
}

# Put the solver south-east, beside the matrix banks, and the link south-west under its pins
set split_x [expr {$core_lx + $link_region_width}]
add_unit_region solver $split_x $core_ly $core_ux $lanes_ly [registers_matching {^u_solver\.}]
add_unit_region link $core_lx $core_ly $split_x $lanes_ly [registers_matching {^u_link\.}]
