# Release 1.3: grid ECO on release 1.2's final layout
#
# The edit adds M8 supply shapes along the bundle straps (eco13/grid.tcl) and nothing else.
# This stage applies it to release 1.2's final database, checks the routing and wiring,
# times the extracted layout at both corners, measures the routed clock, and writes the
# final database, DEF, netlist and merged GDS of release 1.3.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set release_dir [setting_from_env RELEASE_RESULTS_DIR $project_dir/build/eco12]
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco13]
file mkdir $eco_dir

# Read release 1.2's final layout at both corners
define_corners slow fast
read_design_lefs
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  read_liberty -corner fast $lib
}
read_db $release_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_design_parasitics
set extraction_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Count what the edit may not touch
proc layout_counts {} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set signal_segments 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr signal_segments [$wire getLength]
    }
  }
  set supply_shapes {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          dict incr supply_shapes via
        } else {
          dict incr supply_shapes [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [list $cells $signal_segments $supply_shapes]
}
set before [layout_counts]

# The edit
source [file join $project_dir eco13 grid.tcl]

set after [layout_counts]
puts "eco13: cells [lindex $before 0] -> [lindex $after 0], signal wire length [lindex $before 1] -> [lindex $after 1] dbu"
puts "eco13: supply shapes before [lindex $before 2]"
puts "eco13: supply shapes after  [lindex $after 2]"
dict for {layer count} [lindex $after 2] {
  set old [expr {[dict exists [lindex $before 2] $layer] ? [dict get [lindex $before 2] $layer] : 0}]
  if {$layer ne "M8" && $count != $old} {
    error "eco13: supply shapes on $layer changed from $old to $count"
  }
}
if {[lindex $before 0] != [lindex $after 0] || [lindex $before 1] != [lindex $after 1]} {
  error "eco13: the edit changed cells or signal wires"
}

# Check the edited layout
# The router's checker reads the supply shapes too, so a new shape too near another shows here.
detailed_route -check_only -output_drc $eco_dir/6_final_drc.rpt
set violation_count [drt::detailed_route_num_drvs]
puts "eco13: $violation_count router violations"
set antenna_count [check_antennas -report_file $eco_dir/6_final_antenna.rpt]
puts "eco13: $antenna_count antenna violations"

# Time the extracted layout at both corners
# M8 over M7 wires adds to their capacitance, so the timing and the clock are measured again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
foreach corner {slow fast} {
  puts "eco13: corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set results_dir $eco_dir
set clock_report_tag 6_final
source [file join $project_dir scripts clock_report.tcl]

# Save the final layout
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
puts "eco13: wrote $eco_dir/6_final.odb"

# Stream out with the cells' own layouts, as the finishing stage does
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set python [setting_from_env PYTHON_EXE python3]
exec $python [file join $project_dir scripts merge_gds.py] \
  --def $eco_dir/6_final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef $tech_lef {*}[concat $cell_lefs $macro_lefs] \
  --gds {*}$cell_gds \
  --allow-empty {fakeram.*} \
  --output $eco_dir/6_final.gds >@ stdout 2>@ stderr
puts "eco13: wrote $eco_dir/6_final.gds"

if {$violation_count > 0 || $antenna_count > 0} {
  error "eco13: $violation_count router violations, $antenna_count antenna violations"
}
