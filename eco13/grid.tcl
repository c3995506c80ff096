# Release 1.3 grid edit: widen the M8 bundle straps
#
# Sourced on a loaded routed database, after flow/settings.tcl. It adds M8 shapes of each
# supply net along the edges of its bundle straps, and changes nothing else: no cell, signal
# wire, stack or via is touched. Each strap of a bundle sits on a rail of its own net and the
# next one of its net is 0.54 um away, with the other net's rail in the gap between them,
# where that net's stacks put their M8 pads. A strap grows into the gap by widen_step on each
# side, which keeps the kit's spacing to those pads, to the pads of its own net and to the
# strap across the gap, and stays below the width at which wider spacing applies. Where any
# M8 shape that is not the strap itself lies nearer than the clearance, the strap keeps its
# edge over that stretch. The middle free rail of each wide gap between bundles gets a strap
# too (below).
#
# Over the head and tail and matrix memories each M4 pin row has a strap of its own net, with
# the other net's strap 0.104 um away. There one net's straps grow by the same step and the
# other's keep their width, which leaves 0.064 um between them; VDD grows, because the
# releases' drop fails on VDD.
#
# Settings, from the environment or the defaults below:
#   GRID_WIDEN_STEP        growth on each side, um
#   GRID_WIDEN_CLEARANCE   least distance from a new shape to any other M8 shape, um
#   GRID_WIDEN_MIN_LENGTH  shortest piece that is drawn, um
#   GRID_WIDEN_REGION      "x_low y_low x_high y_high" in um, or empty for the whole core
#   GRID_GAP_NET           the net of the gap straps
#   GRID_ROW_NETS          the nets whose pin row straps grow

set widen_block [ord::get_db_block]
set widen_tech [ord::get_db_tech]
set widen_m8 [$widen_tech findLayer M8]
set widen_dbu [$widen_tech getDbUnitsPerMicron]
proc widen_um {value} {
  return [expr {round($value * $::widen_dbu)}]
}
set widen_step [widen_um [setting_from_env GRID_WIDEN_STEP 0.040]]
set widen_clearance [widen_um [setting_from_env GRID_WIDEN_CLEARANCE 0.050]]
set widen_min_length [widen_um [setting_from_env GRID_WIDEN_MIN_LENGTH 0.400]]
set widen_strap_height [widen_um $m8_strap_width]
set widen_row_height [widen_um $m8_row_strap_width]
set widen_row_nets [setting_from_env GRID_ROW_NETS VDD]
set widen_region [setting_from_env GRID_WIDEN_REGION {}]
set widen_core [$widen_block getCoreArea]
if {$widen_region eq {}} {
  set widen_region [list [$widen_core xMin] [$widen_core yMin] [$widen_core xMax] [$widen_core yMax]]
} else {
  set widen_region [lmap value $widen_region {widen_um $value}]
}
lassign $widen_region region_x_low region_y_low region_x_high region_y_high

# The M8 boxes of a via, from its definition placed at its origin
proc widen_via_m8_boxes {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set boxes {}
  foreach via_box [$via getBoxes] {
    if {[$via_box getTechLayer] eq $::widen_m8} {
      lappend boxes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $boxes
}

# Every M8 shape of the supply nets, binned by height, with its net
set widen_bin [widen_um 1.0]
set widen_shapes {}
set widen_straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$widen_block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set boxes {}
      set kind wire
      if {[$box isVia]} {
        set kind via
        set boxes [widen_via_m8_boxes $box]
      } elseif {[$box getTechLayer] eq $widen_m8} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend boxes $rect
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$box getWireShapeType] eq "STRIPE" && ($height == $widen_strap_height || \
            ($height == $widen_row_height && [lsearch $widen_row_nets $net_name] >= 0))} {
          lappend widen_straps [list $net_name $wire $rect]
        }
      }
      foreach rect $boxes {
        for {set bin [expr {[lindex $rect 1] / $widen_bin}]} {$bin <= [lindex $rect 3] / $widen_bin} {incr bin} {
          dict lappend widen_shapes $bin [list $rect $net_name $kind]
        }
      }
    }
  }
}
# Signal wires on M8 would be obstacles too; the layout routes signals up to M7 only.
foreach net [$widen_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    error "grid: special wiring on signal net [$net getName]"
  }
}

# The x stretches of a band that keep the clearance to every other shape
# A shape of the band's own net that lies wholly inside cover (the strap that the band
# widens, or the new strap itself) is joined by it and does not count.
proc widen_free_spans {net_name cover x_low y_low x_high y_high} {
  set blocked {}
  set first [expr {($y_low - $::widen_clearance) / $::widen_bin}]
  set last [expr {($y_high + $::widen_clearance) / $::widen_bin}]
  set seen {}
  for {set bin $first} {$bin <= $last} {incr bin} {
    if {![dict exists $::widen_shapes $bin]} {
      continue
    }
    foreach entry [dict get $::widen_shapes $bin] {
      lassign $entry rect other_net
      if {[dict exists $seen $entry]} {
        continue
      }
      dict set seen $entry 1
      lassign $rect other_x_low other_y_low other_x_high other_y_high
      lassign $cover cover_x_low cover_y_low cover_x_high cover_y_high
      if {$other_net eq $net_name && $other_x_low >= $cover_x_low && $other_x_high <= $cover_x_high && \
          $other_y_low >= $cover_y_low && $other_y_high <= $cover_y_high} {
        continue
      }
      if {$other_y_low < $y_high + $::widen_clearance && $other_y_high > $y_low - $::widen_clearance && \
          $other_x_low < $x_high + $::widen_clearance && $other_x_high > $x_low - $::widen_clearance} {
        lappend blocked [list [expr {$other_x_low - $::widen_clearance}] [expr {$other_x_high + $::widen_clearance}]]
      }
    }
  }
  set spans {}
  set x $x_low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span block_low block_high
    if {$block_low > $x} {
      lappend spans [list $x $block_low]
    }
    set x [expr {max($x, $block_high)}]
  }
  if {$x < $x_high} {
    lappend spans [list $x $x_high]
  }
  return $spans
}

# The vias of a net whose M8 pads lie wholly inside a box: a new strap with none of them
# would join nothing
proc widen_joined_vias {net_name x_low y_low x_high y_high} {
  set count 0
  set seen {}
  for {set bin [expr {$y_low / $::widen_bin}]} {$bin <= $y_high / $::widen_bin} {incr bin} {
    if {![dict exists $::widen_shapes $bin]} {
      continue
    }
    foreach entry [dict get $::widen_shapes $bin] {
      lassign $entry rect other_net kind
      if {$kind ne "via" || $other_net ne $net_name || [dict exists $seen $entry]} {
        continue
      }
      dict set seen $entry 1
      lassign $rect via_x_low via_y_low via_x_high via_y_high
      if {$via_x_low >= $x_low && $via_x_high <= $x_high && $via_y_low >= $y_low && $via_y_high <= $y_high} {
        incr count
      }
    }
  }
  return $count
}

# Straps on the free rail of each wide gap
# Between a VSS bundle and the VDD bundle above it lie four rails with no strap. The middle
# VDD one of them gets a strap of its own, as wide as a widened bundle strap, over the stretch
# where both bundle straps beside it run; its rail's stacks already reach it and the M9 strap
# above. VDD takes these straps because the releases' drop fails on VDD.
set widen_gap_net [setting_from_env GRID_GAP_NET VDD]
set widen_pitch [widen_um [expr {2 * $row_height}]]
set widen_gap_below [widen_um [expr {5 * $row_height}]]
set widen_straps_by_center {}
foreach strap $widen_straps {
  lassign $strap net_name wire rect
  dict lappend widen_straps_by_center $net_name,[expr {([lindex $rect 1] + [lindex $rect 3]) / 2}] $strap
}
set widen_gap_new {}
if {$widen_gap_net ne ""} {
  set widen_gap_other [expr {$widen_gap_net eq "VDD" ? "VSS" : "VDD"}]
  foreach strap $widen_straps {
    lassign $strap net_name wire rect
    if {$net_name ne $widen_gap_net} {
      continue
    }
    lassign $rect x_low y_low x_high y_high
    set center [expr {($y_low + $y_high) / 2}]
    # The bundle's first strap: none of its net one step below, and the other net's last
    # strap five rails below
    if {[dict exists $widen_straps_by_center $net_name,[expr {$center - $widen_pitch}]] || \
        ![dict exists $widen_straps_by_center $widen_gap_other,[expr {$center - $widen_gap_below}]]} {
      continue
    }
    foreach below [dict get $widen_straps_by_center $widen_gap_other,[expr {$center - $widen_gap_below}]] {
      lassign [lindex $below 2] below_x_low below_y_low below_x_high below_y_high
      set gap_x_low [expr {max($x_low, $below_x_low, $region_x_low)}]
      set gap_x_high [expr {min($x_high, $below_x_high, $region_x_high)}]
      set gap_center [expr {$center - $widen_pitch}]
      if {$gap_x_high <= $gap_x_low || $gap_center < $region_y_low || $gap_center > $region_y_high} {
        continue
      }
      set gap_low [expr {$gap_center - $widen_strap_height / 2 - $widen_step}]
      set gap_high [expr {$gap_center + $widen_strap_height / 2 + $widen_step}]
      set cover [list $gap_x_low $gap_low $gap_x_high $gap_high]
      foreach span [widen_free_spans $net_name $cover $gap_x_low $gap_low $gap_x_high $gap_high] {
        lassign $span span_low span_high
        if {$span_high - $span_low >= $widen_min_length && \
            [widen_joined_vias $net_name $span_low $gap_low $span_high $gap_high] > 0} {
          lappend widen_gap_new [list $wire $span_low $gap_low $span_high $gap_high]
        }
      }
    }
  }
}

# Draw the bands
# All bands are found before any is drawn, so that a new shape never blocks another; the
# bands of two straps across one gap keep the gap less twice the step, which the step is
# chosen to leave at the clearance or more.
set widen_new {}
foreach strap $widen_straps {
  lassign $strap net_name wire rect
  lassign $rect x_low y_low x_high y_high
  set x_low [expr {max($x_low, $region_x_low)}]
  set x_high [expr {min($x_high, $region_x_high)}]
  if {$x_high <= $x_low || $y_high < $region_y_low || $y_low > $region_y_high} {
    continue
  }
  foreach band [list [list [expr {$y_low - $widen_step}] $y_low] [list $y_high [expr {$y_high + $widen_step}]]] {
    lassign $band band_low band_high
    foreach span [widen_free_spans $net_name $rect $x_low $band_low $x_high $band_high] {
      lassign $span span_low span_high
      if {$span_high - $span_low >= $widen_min_length} {
        lappend widen_new [list $wire $span_low $band_low $span_high $band_high]
      }
    }
  }
}
set widen_area 0.0
foreach shape [concat $widen_new $widen_gap_new] {
  lassign $shape wire x_low y_low x_high y_high
  odb::dbSBox_create $wire $widen_m8 $x_low $y_low $x_high $y_high STRIPE
  set widen_area [expr {$widen_area + double($x_high - $x_low) * ($y_high - $y_low) / $widen_dbu / $widen_dbu}]
}
puts "grid: [llength $widen_straps] bundle straps, [llength $widen_new] M8 bands and [llength $widen_gap_new] gap straps added, [format %.1f $widen_area] um2"
