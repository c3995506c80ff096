# ECO stage of release 1.2 on release 1.1's layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set release_dir [setting_from_env RELEASE_RESULTS_DIR $project_dir/build/eco]
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco12]
source [setting_from_env ECO12_HOOKS $project_dir/tools/eco12_hooks.tcl]

# Read release 1.1's routed layout at both corners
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
# Cells and wires that still serve stay, the new cells are placed and repaired, each new
# register is hung on a leaf of the clock tree near it, and the nets whose pins changed
# lose their detailed wires. The constraints are read again once the new cells exist.
set setup_margin 5
eco12_take_netlist $eco_dir/target.v $sdc_file $extraction_rules $setup_margin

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
# Only the ends that miss hold are padded. Among them is the path from link_out_ready into
# the taken count, because the fabric ports are timed against the clock at the pin.
set hold_margin 2
eco12_repair_routed $extraction_rules $hold_margin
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

# Check the clock of each added register
# Each must hang on a clock buffer's output net, never on the root, below the same clock
# and the same gate as in the target netlist.
proc clock_path_of {iterm} {
  set gate none
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none $gate]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[$inst findITerm GCLK] ne "NULL"} {
      if {$gate eq "none"} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return [list none $gate]
    }
    set net [$input getNet]
  }
  return [list none $gate]
}

set clock_faults 0
set clock_record [open $eco_dir/5_eco_added_clocks.txt w]
puts $clock_record "# register clock gate leaf_net leaf_driver distance_um leaf_sinks"
set register_file [open $eco_dir/added_registers.txt]
while {[gets $register_file line] >= 0} {
  lassign $line name wanted_clock wanted_gate
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: FAIL added register $name is not in the layout"
    incr clock_faults
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  if {$leaf_net eq "NULL"} {
    puts "eco: FAIL added register $name has no clock"
    incr clock_faults
    continue
  }
  set driver [$leaf_net getFirstOutput]
  lassign [clock_path_of $clock_iterm] clock gate
  set driver_name none
  set distance -1
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    lassign [$inst getLocation] x y
    lassign [$driver_inst getLocation] driver_x driver_y
    set distance [format %.1f [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
  }
  set on_leaf [expr {[llength [$leaf_net getBTerms]] == 0 && $driver ne "NULL" && \
                     [regexp {^BUF} [[[$driver getInst] getMaster] getName]]}]
  if {!$on_leaf || $clock ne $wanted_clock || $gate ne $wanted_gate} {
    puts "eco: FAIL $name is clocked from [$leaf_net getName] ($clock, gate $gate), wanted a leaf of $wanted_clock, gate $wanted_gate"
    incr clock_faults
  }
  set sinks [llength [$leaf_net getITerms]]
  incr sinks -1
  puts $clock_record [list $name $clock $gate [$leaf_net getName] $driver_name $distance $sinks]
  puts "eco: $name on [$leaf_net getName] ($clock, gate $gate), $distance um from its driver, $sinks sinks"
}
close $register_file
close $clock_record

# Stop before writing a layout that make would take as built
if {$violation_count > 0 || $clock_faults > 0} {
  write_db $eco_dir/5_eco_failed.odb
  error "eco: $violation_count router violations, $clock_faults added registers on the wrong clock net"
}

write_db $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
write_verilog $eco_dir/5_route.v
puts "eco: wrote $eco_dir/5_route.odb"

# Trace the scan chains of the edited layout
source [file join $project_dir eco scan_trace.tcl]
write_scan_chains $eco_dir/scan_chains.txt

# Measure the scan wire that each insertion added
# The figure is the Manhattan distance between cell origins, to the flop before and after.
proc origin_distance {a b} {
  lassign [[[ord::get_db_block] findInst $a] getLocation] ax ay
  lassign [[[ord::get_db_block] findInst $b] getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
set insertion_file [open $eco_dir/scan_insertions.txt]
while {[gets $insertion_file line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 5} {
    continue
  }
  lassign $line name chain before after
  set added [expr {[origin_distance $before $name] + [origin_distance $name $after] - [origin_distance $before $after]}]
  puts [format "eco: %s in chain %d, %.1f um from the flop before and %.1f um from the one after, %.1f um added" \
    $name $chain [origin_distance $before $name] [origin_distance $name $after] $added]
}
close $insertion_file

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
