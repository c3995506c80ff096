# Scan chain stitching

set block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one group of flops as a U, north along its west half and back south along its east half
proc u_order {flops} {
  set located {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend located [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $located]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set ordered {}
  foreach item [concat $west $east] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
set compute_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port_of [$inst findITerm CLK]] {
    compute_clk {lappend compute_flops $inst}
    fabric_clk {lappend fabric_flops $inst}
    default {error "scan_stitch: [$inst getName] has no known clock"}
  }
}
puts "scan_stitch: [llength $compute_flops] compute and [llength $fabric_flops] fabric scan flops"

# Cut the compute flops into stripes of equal count, west to east
set located {}
foreach inst $compute_flops {
  lappend located [list $inst [lindex [inst_center $inst] 0]]
}
set by_x {}
foreach item [lsort -integer -index 1 $located] {
  lappend by_x [lindex $item 0]
}
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $compute_chain_count} {incr chain} {
  set first [expr {$chain * $total / $compute_chain_count}]
  set last [expr {($chain + 1) * $total / $compute_chain_count - 1}]
  lappend chains [u_order [lrange $by_x $first $last]]
}
lappend chains [u_order $fabric_flops]

# Build the scan enable tree
# scan_en is held at 0 by case analysis in the functional constraints, so repair leaves it
# alone. Each chain gets a buffer of its own, driving leaf buffers on runs of neighbouring flops.
proc place_at_centroid {inst members} {
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign [inst_center $member] x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  $inst setPlacementStatus PLACED
}

set enable_net [port_net $scan_enable_port]
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
set leaf_count 0
set chain 0
foreach flops $chains {
  set chain_buffer [odb::dbInst_create $block $enable_master scan_enable_chain_$chain]
  set chain_net [odb::dbNet_create $block scan_enable_chain_net_$chain]
  [$chain_buffer findITerm A] connect $enable_net
  [$chain_buffer findITerm Y] connect $chain_net
  set leaves {}
  for {set first 0} {$first < [llength $flops]} {incr first $scan_enable_leaf_fanout} {
    set run [lrange $flops $first [expr {$first + $scan_enable_leaf_fanout - 1}]]
    set leaf [odb::dbInst_create $block $enable_master scan_enable_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_net_$leaf_count]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $run {
      [$inst findITerm SE] connect $leaf_net
    }
    place_at_centroid $leaf $run
    lappend leaves $leaf
    incr leaf_count
  }
  place_at_centroid $chain_buffer $leaves
  incr chain
}
puts "scan_stitch: scan_en drives $chain chain buffers and $leaf_count leaf buffers"

# Stitch each chain from its scan input to its scan output
# SDFHx1 has only QN, so each flop shifts in the complement of the one before it.
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_file [open $results_dir/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set previous_net [port_net "$scan_port_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }

  # Free the scan output from its tie cell
  set out_net [port_net "$scan_port_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $tie
      }
    }
  }

  # Drive the scan output from the last flop through a buffer
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [inst_center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $flops] flops"
  incr chain
}
close $chain_file
global_connect
