# Utilization by region

if {![info exists design_name]} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
}

# Load a layout unless one is open
if {[ord::get_db_block] eq "NULL"} {
  set layout_file [setting_from_env LAYOUT_FILE $results_dir/3_place.def]
  puts "utilization: reading $layout_file"
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    read_design_lefs
    read_def $layout_file
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Find the regions from the macros
set row_ly $core_uy
set row_ux $core_lx
foreach inst [macros_of fakeram7_2048x39] {
  set box [$inst getBBox]
  set row_ly [expr {min($row_ly, [$box yMin])}]
  set row_ux [expr {max($row_ux, [$box xMax])}]
}
set south_uy $core_ly
foreach inst [macros_of fakeram_256x64] {
  set south_uy [expr {max($south_uy, [[$inst getBBox] yMax])}]
}
set spine_height [ord::microns_to_dbu 20]
set regions [list \
  [list "north band" $core_lx $row_ly $row_ux $core_uy] \
  [list "north-east strip" $row_ux $row_ly $core_ux $core_uy] \
  [list "band below the row" $core_lx $core_ly $core_ux $row_ly] \
  [list "spine" $core_lx [expr {$row_ly - $spine_height}] $core_ux $row_ly] \
  [list "lanes" $core_lx $south_uy $core_ux [expr {$row_ly - $spine_height}]] \
  [list "south" $core_lx $core_ly $core_ux $south_uy] \
  [list "core" $core_lx $core_ly $core_ux $core_uy]]

# Sum cells, taps and macros in each region

set report [open $results_dir/utilization.txt w]
set header [format "%-20s %10s %10s %10s %10s %10s %7s %7s" region area_um2 cells_um2 taps_um2 macros_um2 free_um2 util free_util]
puts $header
puts $report $header
foreach region $regions {
  lassign $region name lx ly ux uy
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set width [expr {max(0, min($ux, [$box xMax]) - max($lx, [$box xMin]))}]
      set height [expr {max(0, min($uy, [$box yMax]) - max($ly, [$box yMin]))}]
      set macros [expr {$macros + double($width) * $height}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_master} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set scale [expr {1.0e-6}]
  set area [expr {double($ux - $lx) * ($uy - $ly)}]
  set free [expr {$area - $macros}]
  set free_used [expr {$free > 0 ? 100.0 * ($cells + $taps) / $free : 0.0}]
  set line [format "%-20s %10.0f %10.0f %10.0f %10.0f %10.0f %6.1f%% %6.1f%%" $name \
    [expr {$area * $scale}] [expr {$cells * $scale}] [expr {$taps * $scale}] \
    [expr {$macros * $scale}] [expr {$free * $scale}] \
    [expr {100.0 * ($cells + $taps + $macros) / $area}] $free_used]
  puts $line
  puts $report $line
}
close $report
puts "utilization: wrote $results_dir/utilization.txt"
