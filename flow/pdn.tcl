# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 reach the M9 straps through single-cut stacks, which take as few M3 to
# M7 tracks as possible.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# Reach the macro power pins
# Every macro keeps its pins on M4 running east-west, so the M9 straps cross them. The cut
# pitch keeps the V6 cuts of a crossing 45 nm apart, and six columns keep each M7 pad under
# the 640 nm that the rules allow across M7.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $macro_cut_pitch \
  -max_columns $macro_max_columns

pdngen
puts "pdn: rails, M9 straps and via stacks built"

# Draw the M8 straps
# pdngen takes the rails under an M8 strap for an unpowered channel, so the straps are drawn
# here. Over the rows they run in bundles of narrow straps, each centered on a rail of its own
# net, so that the other net's rail stacks pass between two straps. The bundles cross the
# stream and correlation memories unbroken, because the channels and memories beside them
# take their current through them. Over each head and tail or matrix memory, every M4 pin row
# gets a strap of its own net instead, which joins all of the row's stacks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set bin_size [ord::microns_to_dbu 1.0]
set strap_index {}

proc draw_strap {net_name x_low y_low x_high y_high} {
  set wire [lindex [[$::block findNet $net_name] getSWires] end]
  odb::dbSBox_create $wire $::m8 $x_low $y_low $x_high $y_high STRIPE
  for {set bin [expr {$y_low / $::bin_size}]} {$bin <= $y_high / $::bin_size} {incr bin} {
    dict lappend ::strap_index $net_name,$bin [list $x_low $y_low $x_high $y_high]
  }
}

proc strap_near {net_name x_low y_low x_high y_high clearance} {
  set found {}
  set first [expr {($y_low - $clearance) / $::bin_size}]
  set last [expr {($y_high + $clearance) / $::bin_size}]
  for {set bin $first} {$bin <= $last} {incr bin} {
    if {![dict exists $::strap_index $net_name,$bin]} {
      continue
    }
    foreach strap [dict get $::strap_index $net_name,$bin] {
      lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
      if {$x_low < $strap_x_high + $clearance && $x_high > $strap_x_low - $clearance && \
          $y_low < $strap_y_high + $clearance && $y_high > $strap_y_low - $clearance} {
        lappend found $strap
      }
    }
  }
  return [lsort -unique $found]
}

# Find the memories with pin row straps
# Each strap runs on past the memory's halo into the logic beside it, by up to row_strap_reach,
# so that a bump over that logic feeds the memory sideways on M8 and not only down its own M9
# straps. It leaves bundle_run of bundles before the next macro's halo, shared when that macro
# reaches too, so that every rail there keeps a stack to an M9 strap of its net. Memories that
# abut, with their rows at the same heights, share their straps.
set halo [ord::microns_to_dbu $macro_halo]
set end_gap [ord::microns_to_dbu $m8_end_gap]
set bundle_run [ord::microns_to_dbu $bundle_run]
set junction_overlap [ord::microns_to_dbu 0.76]
set row_macros {}
set other_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[lsearch {MX R180} [$inst getOrient]] >= 0}]
  set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[lsearch $row_strap_masters [$master getName]] >= 0} {
    lappend row_macros [list $inst $outline [list [$master getName] [$box yMin] $mirrored]]
  } else {
    lappend other_boxes [list $outline {}]
  }
}
foreach macro $row_macros {
  lappend other_boxes [lrange $macro 1 2]
}

set m9_columns {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_columns [list [$box xMin] [$box xMax] $net_name]
      }
    }
  }
}
set m9_columns [lsort -unique -integer -index 0 $m9_columns]

set macro_boxes {}
set pin_rows {}
foreach macro $row_macros {
  lassign $macro inst outline rows_key
  lassign $outline x_low y_low x_high y_high
  set reach [ord::microns_to_dbu [dict get $row_strap_reach [lindex $rows_key 0]]]
  set reach_low [expr {max([$core xMin], $x_low - $reach)}]
  set reach_high [expr {min([$core xMax], $x_high + $reach)}]
  foreach other $other_boxes {
    lassign $other other_outline other_key
    lassign $other_outline other_x_low other_y_low other_x_high other_y_high
    if {$other_outline eq $outline || $other_y_low + 2 * $halo >= $y_high || \
        $other_y_high - 2 * $halo <= $y_low} {
      continue
    }
    set shares [expr {$other_key ne {}}]
    if {$other_x_high <= $x_low} {
      set room [expr {$x_low - $other_x_high - $bundle_run}]
      if {$shares} {
        set room [expr {$room / 2}]
      }
      set reach_low [expr {max($reach_low, $x_low - max(0, $room))}]
    } elseif {$other_x_low >= $x_high} {
      set room [expr {$other_x_low - $x_high - $bundle_run}]
      if {$shares} {
        set room [expr {$room / 2}]
      }
      set reach_high [expr {min($reach_high, $x_high + max(0, $room))}]
    } elseif {$other_key ne $rows_key} {
      error "pdn: [$inst getName] overlaps a macro whose rows it cannot share"
    }
  }

  # Join the straps to the bundles on the west
  # The west end stops within an M9 strap, which then takes a cut array from the pin row straps
  # and from the bundles that end beside them, so current passes between the two on M8 and M9.
  # That joins one net, VSS for the lowest memory of a stack and the nets in turn above it, so
  # that stacked memories feed each other the other net through their M9 straps. The east end
  # stops in the gap before an M9 strap, because a partial array there breaks the M8 step rules.
  set stack_position 0
  foreach other $row_macros {
    lassign [lindex $other 1] other_x_low other_y_low other_x_high other_y_high
    if {$other_x_low == $x_low && $other_y_high <= $y_low + 2 * $halo} {
      incr stack_position
    }
  }
  set junction_net [lindex {VSS VDD} [expr {$stack_position % 2}]]
  if {$reach_low < $x_low} {
    foreach column $m9_columns {
      lassign $column column_low column_high column_net
      if {$column_net eq $junction_net && $column_low + $junction_overlap >= $reach_low} {
        set reach_low [expr {min($x_low, $column_low + $junction_overlap)}]
        break
      }
    }
  }
  foreach column $m9_columns {
    lassign $column column_low column_high
    if {$reach_high > $x_high && $reach_high > $column_low - 2 * $end_gap && $reach_high < $column_high + $end_gap} {
      set reach_high [expr {max($x_high, $column_low - 2 * $end_gap)}]
    }
  }
  lappend macro_boxes [list [expr {$reach_low - $end_gap}] $y_low [expr {$reach_high + $end_gap}] $y_high]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set mirrored [lindex $rows_key 2]
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$mirrored} {
          set row_low [expr {[$box yMax] - [$shape yMax]}]
          set row_high [expr {[$box yMax] - [$shape yMin]}]
        } else {
          set row_low [expr {[$box yMin] + [$shape yMin]}]
          set row_high [expr {[$box yMin] + [$shape yMax]}]
        }
        lappend pin_rows [list $net_name $reach_low [expr {($row_low + $row_high) / 2}] $reach_high]
      }
    }
  }
}

# Draw the bundles, broken at those memories
set pitch [ord::microns_to_dbu $bundle_pitch]
set step [ord::microns_to_dbu [expr {2 * $row_height}]]
set half_width [expr {[ord::microns_to_dbu $m8_strap_width] / 2}]
set strap_count 0
foreach net_name {VDD VSS} first_center [list $m8_vdd_center $m8_vss_center] {
  odb::dbSWire_create [$block findNet $net_name] ROUTED
  set first [expr {[$core yMin] + [ord::microns_to_dbu $first_center]}]
  for {set base [expr {$first - $pitch}]} {$base < [$core yMax]} {incr base $pitch} {
    for {set strap 0} {$strap < $m8_straps_per_bundle} {incr strap} {
      set y_low [expr {$base + $step * $strap - $half_width}]
      set y_high [expr {$y_low + 2 * $half_width}]
      if {$y_low < [$core yMin] || $y_high > [$core yMax]} {
        continue
      }
      set cuts {}
      foreach macro $macro_boxes {
        lassign $macro macro_x_low macro_y_low macro_x_high macro_y_high
        if {$macro_y_low < $y_high && $macro_y_high > $y_low} {
          lappend cuts [list $macro_x_low $macro_x_high]
        }
      }
      set x [$core xMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $x} {
          draw_strap $net_name $x $y_low $cut_low $y_high
          incr strap_count
        }
        set x [expr {max($x, $cut_high)}]
      }
      if {$x < [$core xMax]} {
        draw_strap $net_name $x $y_low [$core xMax] $y_high
        incr strap_count
      }
    }
  }
}
puts "pdn: $strap_count M8 bundle straps drawn"

# Draw a strap over each of their pin rows
# Rows of memories that abut overlap, so each row's spans are merged first.
set row_half_width [expr {[ord::microns_to_dbu $m8_row_strap_width] / 2}]
set row_spans {}
foreach row $pin_rows {
  lassign $row net_name x_low y x_high
  dict lappend row_spans $net_name,$y [list $x_low $x_high]
}
set pin_rows {}
dict for {key spans} $row_spans {
  lassign [split $key ,] net_name y
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lappend pin_rows [list $net_name [lindex $span 0] $y [lindex $span 1]]
    draw_strap $net_name [lindex $span 0] [expr {$y - $row_half_width}] [lindex $span 1] [expr {$y + $row_half_width}]
  }
}
puts "pdn: [llength $pin_rows] M8 pin row straps drawn"

# Remove the stacks that would touch an M8 strap badly
# A stack whose M8 pad comes near a strap of the other net, or lies only in part inside a
# strap of its own net, is removed whole, with every via and fill shape within its outline.
set other_clearance [ord::microns_to_dbu $m8_clearance]
set own_clearance [ord::microns_to_dbu $m8_cut_clearance]
set removed_count 0
set m9_width [ord::microns_to_dbu $strap_width]
set stack_margin [ord::microns_to_dbu 0.2]
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set outlines {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      # A stack's M8 fill counts as its pad too, since it reaches past the cut
      if {[$box isVia]} {
        set pads [$box getViaBoxes]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "DRCFILL"} {
        set pads [list $box]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set outline [list [expr {$center - $m9_width / 2}] [$box yMin] [expr {$center + $m9_width / 2}] [$box yMax]]
      } else {
        continue
      }
      foreach via_box $pads {
        if {[[$via_box getTechLayer] getName] ne "M8"} {
          continue
        }
        set pad [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
        set remove [expr {[llength [strap_near $other_name {*}$pad $other_clearance]] > 0}]
        foreach strap [strap_near $net_name {*}$pad $own_clearance] {
          lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
          if {[lindex $pad 0] < $strap_x_low || [lindex $pad 1] < $strap_y_low || \
              [lindex $pad 2] > $strap_x_high || [lindex $pad 3] > $strap_y_high} {
            set remove 1
          }
        }
        if {$remove} {
          dict lappend outlines [expr {[lindex $outline 1] / $bin_size}] $outline
        }
      }
    }
  }
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach bin [list [expr {$y / $bin_size - 1}] [expr {$y / $bin_size}]] {
        if {[dict exists $outlines $bin]} {
          foreach outline [dict get $outlines $bin] {
            lassign $outline x_low y_low x_high y_high
            # A rail's own via rows run far past a stack, and stay
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high && \
                [$box xMax] - [$box xMin] <= $x_high - $x_low + $stack_margin} {
              set inside 1
            }
          }
        }
      }
      if {$inside} {
        odb::dbSBox_destroy $box
        incr removed_count
      }
    }
  }
}
puts "pdn: $removed_count via and fill shapes of stacks near the M8 straps removed"

# Join every M8 strap to each M9 strap of its net that crosses it
# A crossing gets an array of cuts over its whole overlap, in place of the single cuts of
# the stacks there.
set cut_size [ord::microns_to_dbu 0.040]
set cut_pitch [ord::microns_to_dbu $m8_cut_pitch]
set m9_enclosure [ord::microns_to_dbu 0.020]
set array_vias {}
proc array_via {width height} {
  if {[dict exists $::array_vias $width,$height]} {
    return [dict get $::array_vias $width,$height]
  }
  set via [odb::dbVia_create $::block via8_9_strap_${width}_$height]
  $via setViaGenerateRule [$::tech findViaGenerateRule M9_M8]
  set params [odb::new_dbViaParams]
  $params setBottomLayer $::m8
  $params setCutLayer [$::tech findLayer V8]
  $params setTopLayer $::m9
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setNumCutCols [expr {($width - 2 * $::m9_enclosure - $::cut_size) / $::cut_pitch + 1}]
  $params setNumCutRows [expr {($height - $::cut_size) / $::cut_pitch + 1}]
  $params setXTopEnclosure $::m9_enclosure
  $via setViaParams $params
  dict set ::array_vias $width,$height $via
  return $via
}
set min_array_width [ord::microns_to_dbu $m8_min_array_width]
set array_count 0
set replaced_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] end]
  set arrays {}
  foreach column_wire [$net getSWires] {
    foreach column [$column_wire getWires] {
      if {[$column isVia] || [$column getTechLayer] ne $m9 || [$column getWireShapeType] ne "STRIPE"} {
        continue
      }
      foreach strap [strap_near $net_name [$column xMin] [$column yMin] [$column xMax] [$column yMax] 0] {
        lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
        set x_low [expr {max([$column xMin], $strap_x_low)}]
        set x_high [expr {min([$column xMax], $strap_x_high)}]
        if {$x_high - $x_low < $min_array_width || \
            $strap_y_low < [$column yMin] || $strap_y_high > [$column yMax]} {
          continue
        }
        set x [expr {($x_low + $x_high) / 2}]
        set y [expr {($strap_y_low + $strap_y_high) / 2}]
        set via [array_via [expr {$x_high - $x_low}] [expr {$strap_y_high - $strap_y_low}]]
        odb::dbSBox_create $wire $via $x $y STRIPE
        dict lappend arrays [expr {$y / $bin_size}] [list $x_low $strap_y_low $x_high $strap_y_high]
        incr array_count
      }
    }
  }
  foreach single_wire [$net getSWires] {
    foreach box [$single_wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || \
          [[[$box getBlockVia] getBottomLayer] getName] ne "M8" || \
          [string match via8_9_strap_* [[$box getBlockVia] getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      set inside 0
      foreach bin [list [expr {$y / $bin_size - 1}] [expr {$y / $bin_size}] [expr {$y / $bin_size + 1}]] {
        if {[dict exists $arrays $bin]} {
          foreach area [dict get $arrays $bin] {
            lassign $area x_low y_low x_high y_high
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
              set inside 1
            }
          }
        }
      }
      if {$inside} {
        odb::dbSBox_destroy $box
        incr replaced_count
      }
    }
  }
}
puts "pdn: $array_count M8 to M9 via arrays placed, $replaced_count single cuts replaced"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
