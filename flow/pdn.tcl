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
# Every macro here keeps its pins on M4 running east-west, so the M9 straps cross them.
# Each crossing takes one column of cuts, because two columns put the V6 cuts 34 nm
# apart, under the 45 nm that the rules ask.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1

pdngen
puts "pdn: rails, M9 straps and via stacks built"

# Draw the M8 straps
# pdngen reports every rail that an M8 strap covers as an unpowered channel, so the straps
# are drawn here. Each is narrow and centered on a rail of its own net, where it joins the
# stacks to M9, and clear of the other net's stacks beside it. They stop short of the macros,
# whose own stacks would cross them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [expr {[ord::microns_to_dbu $m8_strap_width] / 2}]
set halo [ord::microns_to_dbu $macro_halo]
set pitch [ord::microns_to_dbu $strap_pitch]
set segment_count 0
foreach net_name {VDD VSS} first_center [list $m8_vdd_center $m8_vss_center] {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set y [expr {[$core yMin] + [ord::microns_to_dbu $first_center]}]
  for {} {$y + $half_width <= [$core yMax]} {incr y $pitch} {
    set y_low [expr {$y - $half_width}]
    set y_high [expr {$y + $half_width}]
    set cuts {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] - $halo < $y_high && [$box yMax] + $halo > $y_low} {
        lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $x} {
        odb::dbSBox_create $wire $m8 $x $y_low $cut_low $y_high STRIPE
        incr segment_count
      }
      set x [expr {max($x, $cut_high)}]
    }
    if {$x < [$core xMax]} {
      odb::dbSBox_create $wire $m8 $x $y_low [$core xMax] $y_high STRIPE
      incr segment_count
    }
  }
}
puts "pdn: $segment_count M8 strap segments drawn"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
