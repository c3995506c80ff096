# ECO stage: register read-back on the release layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set release_dir [setting_from_env RELEASE_RESULTS_DIR $project_dir/build/dpda]
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco]
source [setting_from_env ECO_HOOKS $project_dir/tools/eco_hooks.tcl]

# Read the routed release layout at both corners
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
read_db $release_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_design_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
set extraction_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Note each cell and its place before the edit
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set cells_before [cell_table]

# Hold every release cell in its place until the routed repair is done
# The legalizer then finds free sites for the new cells instead of shifting neighbours,
# and repair sizes and buffers only the new logic.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus "FIRM"
    lappend held_cells [$inst getName]
  }
}

# Take on the target netlist
# Cells and wires that still serve stay, the new cells are placed and repaired, and
# the nets whose pins changed lose their detailed wires.
set setup_margin 5
eco_take_netlist $eco_dir/target.v $extraction_rules $setup_margin

# Report what the edit changed
proc report_changes {tag before} {
  set after [cell_table]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend added "$name [lindex $record 0]"
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
      lappend resized "$name [lindex $old 0] [lindex $record 0]"
    }
    if {[lrange $old 1 end] ne [lrange $record 1 end]} {
      lappend moved "$name [lrange $old 1 end] [lrange $record 1 end]"
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      lappend removed "$name [lindex $record 0]"
    }
  }
  set report [open $::eco_dir/${tag}_changes.txt w]
  foreach kind {added removed resized moved} {
    puts $report "# $kind [llength [set $kind]]"
    foreach line [set $kind] {
      puts $report $line
    }
  }
  close $report
  puts "eco: $tag: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
}
report_changes 5_eco_placed $cells_before

# Time the edit at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $eco_dir/5_eco_grt.odb

# Route the touched nets in detail
# Wires that are sound stay and are only moved to make way.
set drc_file $eco_dir/5_eco_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "eco: [drt::detailed_route_num_drvs] router violations after routing"

# Repair on extracted parasitics, as the routing stage does
set hold_margin 2
eco_repair_routed $extraction_rules $hold_margin
detailed_route -check_only -output_drc $drc_file
set violation_count [drt::detailed_route_num_drvs]
puts "eco: $violation_count router violations left"
report_changes 5_eco_route $cells_before

# Release the held cells
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

write_db $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
write_verilog $eco_dir/5_route.v
puts "eco: wrote $eco_dir/5_route.odb"

# Trace the scan chains of the edited layout
source [file join $project_dir eco scan_trace.tcl]
write_scan_chains $eco_dir/scan_chains.txt

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/5_route.spef
read_spef $eco_dir/5_route.spef
foreach corner {slow fast} {
  puts "eco: corner $corner after routing"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Measure the routed clock
set results_dir $eco_dir
set clock_report_tag 5_route
source [file join $project_dir scripts clock_report.tcl]

if {$violation_count > 0} {
  error "eco: $violation_count router violations"
}
