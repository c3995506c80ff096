# Finishing stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the routing
read_design_lefs
read_design_libraries
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_design_parasitics

# Fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
# Each flavor is offered, so that the gaps beside the RVT taps get a filler of their own.
# The taps stay where the floorplan put them.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the finished layout
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
set violation_count [drt::detailed_route_num_drvs]
puts "finish: $violation_count router violations after fill"
set antenna_count [check_antennas -report_file $results_dir/6_final_antenna.rpt]
puts "finish: $antenna_count antenna violations"
set wiring_faults [layout_wiring_faults]
puts "finish: $wiring_faults wiring faults"

# Save the final layout
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
puts "finish: wrote $results_dir/6_final.odb"

# Stream out with the cells' own layouts
# The kit ships no layout of the fakeram macros, so they stay empty cells, as in the stock flow.
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set python [setting_from_env PYTHON_EXE python3]
puts "finish: merging the GDS"
exec $python [file join $project_dir scripts merge_gds.py] \
  --def $results_dir/6_final.def \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef $tech_lef {*}[concat $cell_lefs $macro_lefs] \
  --gds {*}$cell_gds \
  --allow-empty {fakeram.*} \
  --output $results_dir/6_final.gds >@ stdout 2>@ stderr
puts "finish: wrote $results_dir/6_final.gds"

if {$violation_count > 0 || $antenna_count > 0 || $wiring_faults > 0} {
  error "finish: $violation_count router violations, $antenna_count antenna violations, $wiring_faults wiring faults"
}
