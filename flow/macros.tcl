# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_one_macro {inst x y orientation} {
  puts [format "macros: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  snap_to_tracks $inst
}

proc snap_to_tracks {inst} {
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set remainder [expr {($center - $offset) % $pitch}]
  if {$remainder == 0} {
    return
  }
  lassign [$inst getLocation] x y
  set core [[ord::get_db_block] getCoreArea]
  if {$y - $remainder >= [$core yMin]} {
    set y [expr {$y - $remainder}]
  } else {
    set y [expr {$y + $pitch - $remainder}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  puts [format "macros: %s moved to y %.3f to put its pins on M4 tracks" [$inst getName] [ord::dbu_to_microns $y]]
}

# Check the macro count
set stream_macros [macros_of fakeram7_2048x39]
set corr_macros [macros_of fakeram_256x128]
set ht_macros [macros_of fakeram7_128x64]
set mat_macros [macros_of fakeram_256x64]
if {[llength $stream_macros] != 5 || [llength $corr_macros] != 1 || \
    [llength $ht_macros] != 2 || [llength $mat_macros] != 4} {
  error "macros: expected 5 stream, 1 correlation, 2 head/tail and 4 matrix macros"
}

# Place the stream row along the north edge
# Pins are on the west edge at R0 with the clock at the north end. MX keeps them west and
# R180 turns them east, both with the clock at the south end, nearest the spine.
lassign [master_size fakeram7_2048x39] stream_width stream_height
set row_y [expr {$core_uy - $stream_height}]
set x $core_lx
set stream_orientations {R180 MX R180 MX R180}
set stream_gaps [list $macro_channel 0 $macro_channel 0 0]
foreach inst $stream_macros orientation $stream_orientations gap $stream_gaps {
  place_one_macro $inst $x $row_y $orientation
  set x [expr {$x + $stream_width + $gap}]
}

# Stack the correlation and head/tail memories on the east edge
lassign [master_size fakeram_256x128] corr_width corr_height
lassign [master_size fakeram7_128x64] ht_width ht_height
set y [expr {$core_uy - $corr_height}]
place_one_macro [lindex $corr_macros 0] [expr {$core_ux - $corr_width}] $y MX
set y [ord::dbu_to_microns [[[lindex $corr_macros 0] getBBox] yMin]]
foreach inst $ht_macros {
  set y [expr {$y - $ht_height - 0.192}]
  place_one_macro $inst [expr {$core_ux - $ht_width}] $y MX
  set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
}

# Place the matrix banks along the south edge, east end
# Banks face each other in pairs across a channel, clocks at the north end.
lassign [master_size fakeram_256x64] mat_width mat_height
set x [expr {$core_ux - $mat_width}]
set mat_positions {}
foreach orientation {R0 MY R0 MY} gap [list $macro_channel 0 $macro_channel 0] {
  lappend mat_positions [list $x $orientation]
  set x [expr {$x - $mat_width - $gap}]
}
foreach inst $mat_macros position [lreverse $mat_positions] {
  lassign $position x orientation
  place_one_macro $inst $x $core_ly $orientation
}

# Fix the macros in place
foreach inst [concat $stream_macros $corr_macros $ht_macros $mat_macros] {
  $inst setPlacementStatus FIRM
}

# Keep the channel mouths open
# The read data of each pair run down its channel, and the placer packs the stream
# registers into the channel's mouth. Soft blockages keep global placement out of it, and
# legalization may still use the rows.
proc add_mouth_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
  puts [format "macros: soft blockage %.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2]
}

foreach pair_index {0 2} {
  set west_inst [lindex $stream_macros $pair_index]
  set channel_lx [expr {[ord::dbu_to_microns [[$west_inst getBBox] xMax]]}]
  set channel_ux [expr {$channel_lx + $macro_channel}]
  add_mouth_blockage $channel_lx $row_y $channel_ux [expr {$row_y + $mouth_blockage_depth}]
}
foreach pair_index {0 2} {
  set west_inst [lindex $mat_macros $pair_index]
  set channel_lx [expr {[ord::dbu_to_microns [[$west_inst getBBox] xMax]]}]
  set channel_ux [expr {$channel_lx + $macro_channel}]
  set mouth_y [expr {$core_ly + $mat_height}]
  add_mouth_blockage $channel_lx [expr {$mouth_y - $mouth_blockage_depth}] $channel_ux $mouth_y
}
