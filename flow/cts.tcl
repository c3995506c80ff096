# Clock tree stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the placement at both corners
# Hold is repaired at FF here, so the fast libraries are loaded beside the slow ones.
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
read_db $results_dir/3_place.odb
read_sdc $sdc_file
set_design_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which overbuilds the tree. The trunk and
# branches go on M5 and above, whose resistance is about 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the memories off the clock
# The tree builder would put the twelve macro clock pins on a tree of their own, clocked well
# before the registers. They are joined again below, each through a leaf buffer of its own.
set block [ord::get_db_block]
set clocked_macros {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    [$inst findITerm clk] disconnect
    lappend clocked_macros $inst
  }
}
puts "cts: [llength $clocked_macros] macro clock pins taken off the clock"

# Build the trees
# The skew limit keeps room for the macro leaves and for routing within the 60 ps cap. The
# root nets get the wide-spacing rule, which keeps the trunk along the spine quiet.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set tree_skew_limit 40
puts "cts: building the clock trees"
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $tree_skew_limit \
  -apply_ndr root_only

# Put every clock gate at one depth
# The tree builder may hang a gate one buffer deeper than the others. Such a gate is moved up to
# the net above its buffer, so that gated and free registers keep the same number of stages
# ahead of them; a buffer left without loads goes.
proc clock_depth {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $depth
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set gate_depths {}
foreach gate $clock_gates {
  lappend gate_depths [clock_depth [$gate findITerm CLK]]
}
set shallowest [tcl::mathfunc::min {*}$gate_depths]
if {$shallowest < 0} {
  error "cts: a clock gate does not lead back to a clock port"
}
foreach gate $clock_gates depth $gate_depths {
  set clock_pin [$gate findITerm CLK]
  while {$depth > $shallowest} {
    set gate_net [$clock_pin getNet]
    set buffer [[$gate_net getFirstOutput] getInst]
    set upper_net [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts "cts: [$gate getName] moved from [$gate_net getName] up to [$upper_net getName]"
    if {[llength [$gate_net getITerms]] == 1} {
      puts "cts: [$buffer getName] has no loads left and is removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $gate_net
    }
    incr depth -1
  }
}
puts "cts: [llength $clock_gates] clock gates at depth $shallowest"

# Collect the tree nets above the ungated register leaves
# A macro must never be hung below a lane's clock gate, so every register whose clock passes a
# gate is left out here.
proc behind_gate {net} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaf_taps {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf_net [$clock_pin getNet]
  if {$leaf_net eq "NULL" || [$leaf_net getFirstOutput] eq "NULL"} {
    continue
  }
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  if {[clock_port_of $clock_pin] ne "compute_clk" || [behind_gate $leaf_net]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaf_taps [list $x $y [[$leaf_buffer findITerm A] getNet]]
}
puts "cts: [llength $leaf_taps] ungated compute registers can lend their tree net to a macro"

proc nearest_tap {x y} {
  set best_distance -1
  set best_net "NULL"
  foreach tap $::leaf_taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  return $best_net
}

# Hang each macro on the register tree
# Each macro clock pin gets its own leaf buffer, driven from the same tree net as the leaf
# buffers of the nearest registers, so that it lands at the registers' depth. The leaf is as
# strong as a register leaf, because a macro clock pin loads it with 25 fF.
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set leaf_index 0
foreach inst $clocked_macros {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap_net [nearest_tap $pin_x $pin_y]
  if {$tap_net eq "NULL" || [behind_gate $tap_net]} {
    error "cts: no ungated tree net for [$inst getName]"
  }
  set leaf [odb::dbInst_create $block $leaf_master clock_macro_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block clock_macro_leaf_net_$leaf_index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $tap_net
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $leaf setLocation $pin_x $pin_y
  $leaf setPlacementStatus PLACED
  puts "cts: [$inst getName] hung on [$tap_net getName] through [$leaf getName]"
  incr leaf_index
}
global_connect

# Keep the macro leaves through repair
# Repair resizes or removes buffers that were put in by hand, which would undo the balance.
set_dont_touch [get_cells clock_macro_leaf_*]

# Legalize the tree
detailed_placement
check_placement -verbose

# Time with the built tree
# The SDC is read again so that clocks propagate and the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "cts: corner $corner before repair"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
}

# Measure the arrivals right after the tree
# The caps hold for the routed clock. Here the wires are estimated from placement, and the
# estimate can read either side of the routed figure, so it is reported and not judged.
set clock_report_tag 4_1_tree
set clock_report_judged 0
source [file join $project_dir scripts clock_report.tcl]
write_db $results_dir/4_1_tree.odb

# Repair setup at SS, then hold at FF
set setup_margin 10
set hold_margin 5
puts "cts: repairing setup"
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "cts: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts "cts: corner $corner after repair"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $results_dir/4_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
set clock_report_tag 4_cts
source [file join $project_dir scripts clock_report.tcl]
set clock_report_judged 1

# Save the tree
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
write_verilog $results_dir/4_cts.v
puts "cts: wrote $results_dir/4_cts.odb"
