# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Load the layout
set layout_file [setting_from_env LAYOUT_FILE $results_dir/3_place.def]
puts "check_floorplan: reading $layout_file"
if {![file exists $layout_file]} {
  puts "check_floorplan: FAIL no layout at $layout_file"
  exit 1
}
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_design_lefs
  read_def $layout_file
}

set block [ord::get_db_block]
set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "check_floorplan: PASS $item ($detail)"
  } else {
    puts "check_floorplan: FAIL $item ($detail)"
    incr ::failures
  }
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Check the outline
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
verdict [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001}] \
  outline [format "core %.3f x %.3f um, settings %.3f x %.3f um" $width $height $core_width $core_height]
verdict [expr {abs($height / $width - 1.5) <= 0.05}] aspect [format "%.3f, portrait 1.5 wanted" [expr {$height / $width}]]

# Check the utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict [expr {$utilization >= $target_utilization - $utilization_tolerance && \
               $utilization <= $placed_utilization_limit}] utilization \
  [format "%.1f%%, from %.0f%% less %.0f points up to %.0f%%" [expr {100 * $utilization}] \
     [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $placed_utilization_limit}]]

# Collect the macros
set macros {}
foreach master $macro_masters {
  set macros [concat $macros [macros_of $master]]
}
verdict [expr {[llength $macros] == 12}] "macro count" "[llength $macros] of 12"
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check flush edges and channel widths
# Each side of a macro either touches the core edge or another macro, or leaves at least the
# channel minimum before the next macro or edge in its shadow.
set channel_minimum 14.0
proc free_distance {inst side} {
  lassign [macro_box $inst] lx ly ux uy
  switch $side {
    west {set distance [expr {$lx - $::core_lx}]}
    east {set distance [expr {$::core_ux - $ux}]}
    south {set distance [expr {$ly - $::core_ly}]}
    north {set distance [expr {$::core_uy - $uy}]}
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [macro_box $other] olx oly oux ouy
    if {$side in {west east} && $oly < $uy && $ouy > $ly} {
      if {$side eq "west" && $oux <= $lx + 0.001} {
        set distance [expr {min($distance, $lx - $oux)}]
      }
      if {$side eq "east" && $olx >= $ux - 0.001} {
        set distance [expr {min($distance, $olx - $ux)}]
      }
    }
    if {$side in {south north} && $olx < $ux && $oux > $lx} {
      if {$side eq "south" && $ouy <= $ly + 0.001} {
        set distance [expr {min($distance, $ly - $ouy)}]
      }
      if {$side eq "north" && $oly >= $uy - 0.001} {
        set distance [expr {min($distance, $oly - $uy)}]
      }
    }
  }
  return $distance
}
foreach inst $macros {
  set flush 0
  set bad {}
  foreach side {west east south north} {
    set distance [free_distance $inst $side]
    if {$distance <= $macro_flush_tolerance} {
      incr flush
    } elseif {$distance < $channel_minimum} {
      lappend bad [format "%s %.2f um" $side $distance]
    }
  }
  verdict [expr {$flush > 0 && [llength $bad] == 0}] "macro spacing [$inst getName]" \
    [expr {[llength $bad] ? [join $bad ", "] : "$flush sides flush, others at least $channel_minimum um"}]
}

# Check the macro keep-outs
set intruders 0
set halo $macro_halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [macro_box $inst] lx ly ux uy
  foreach macro $macros {
    lassign [macro_box $macro] mlx mly mux muy
    if {$lx < $mux + $halo - 0.001 && $ux > $mlx - $halo + 0.001 && \
        $ly < $muy + $halo - 0.001 && $uy > $mly - $halo + 0.001} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "macro halos" "$intruders cells within $halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 4}] "channel mouth blockages" "$soft soft blockages, 4 wanted"

# Check the macro arrangement and orientation
# The clock pin must be at the south end of every stream macro, and the pin edge of every
# macro must face free rows.
proc pin_center {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set stream_macros [macros_of fakeram7_2048x39]
foreach inst $stream_macros {
  lassign [macro_box $inst] lx ly ux uy
  lassign [pin_center $inst clk] clock_x clock_y
  verdict [expr {abs($uy - $core_uy) <= $macro_flush_tolerance && $clock_y < ($ly + $uy) / 2}] \
    "stream macro [$inst getName]" [format "%s, top at %.2f, clock pin at y %.2f" [$inst getOrient] $uy $clock_y]
}
set capture_east [expr {max([lindex [macro_box [lindex $stream_macros 0]] 2], [lindex [macro_box [lindex $stream_macros 1]] 2])}]
set others_west $core_ux
foreach inst [lrange $stream_macros 2 end] {
  set others_west [expr {min($others_west, [lindex [macro_box $inst] 0])}]
}
verdict [expr {$capture_east <= $others_west}] "capture memories westmost" \
  [format "east edge %.2f, other stream macros from %.2f" $capture_east $others_west]
foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeram7_128x64]] {
  lassign [macro_box $inst] lx ly ux uy
  verdict [expr {abs($ux - $core_ux) <= $macro_flush_tolerance && $ly >= [lindex [macro_box [lindex $stream_macros 0]] 1]}] \
    "strip macro [$inst getName]" [format "%s, east edge at %.2f" [$inst getOrient] $ux]
}
set banks_east 0
foreach inst [macros_of fakeram_256x64] {
  lassign [macro_box $inst] lx ly ux uy
  set banks_east [expr {max($banks_east, $ux)}]
  verdict [expr {abs($ly - $core_ly) <= $macro_flush_tolerance && $lx >= ($core_lx + $core_ux) / 2 - 20}] \
    "matrix bank [$inst getName]" [format "%s, at %.2f %.2f" [$inst getOrient] $lx $ly]
}
verdict [expr {abs($banks_east - $core_ux) <= $macro_flush_tolerance}] "matrix banks at the east" [format "east edge %.2f" $banks_east]
foreach inst $macros {
  lassign [macro_box $inst] lx ly ux uy
  lassign [pin_center $inst clk] clock_x clock_y
  set side [expr {$clock_x < ($lx + $ux) / 2 ? "west" : "east"}]
  set distance [free_distance $inst $side]
  verdict [expr {$distance >= $channel_minimum}] "pin edge [$inst getName]" \
    [format "pins face %s with %.1f um free" $side $distance]
}

# Check the pin sides and layers
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set row_ly [lindex [macro_box [lindex $stream_macros 0]] 1]
set west_ports {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  foreach layer $layers {
    if {![regexp {^M([1-7])$} $layer]} {
      lappend misplaced "$name on $layer"
    }
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match cap_* $name] || $name in {compute_clk compute_rst_n}} {
    if {abs($x - $die_lx) > 0.5 || $y > $row_ly || $y < $row_ly - 30} {
      lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
    }
    lappend west_ports [list $name $y]
  } elseif {[regexp {^(link_|scan_|fabric_)} $name]} {
    if {abs($y - $die_ly) > 0.5 || $x > ($die_lx + $die_ux) / 2} {
      lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
    }
  } else {
    lappend misplaced "$name has no edge"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides and layers" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "west group below the row, south group west of center, M1 to M7"}]
set west_sorted [lsort -real -index 1 $west_ports]
set clock_index [lsearch -index 0 $west_sorted compute_clk]
set middle [expr {([llength $west_sorted] - 1) / 2.0}]
verdict [expr {abs($clock_index - $middle) <= 1}] "compute_clk centered" \
  "position $clock_index of [llength $west_sorted]"
set supply_layers_found {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend supply_layers_found [[$pin_box getTechLayer] getName]
      }
    }
  }
}
set supply_layers_found [lsort -unique $supply_layers_found]
verdict [expr {$supply_layers_found eq [list $power_pin_layer]}] "supply pins" "on $supply_layers_found"

# Check the routing layers
set limits [read [open $project_dir/signoff/dpda.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_top
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply_top
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
verdict [expr {$signal_top eq $limit_top && $clock_top eq $limit_top && $top_signal_layer eq $limit_top}] \
  "signal layer settings" "signals $signal_layers, clocks $clock_layers, limit $limit_top"
verdict [expr {[lindex $supply_layers end] eq $limit_supply_top && $power_pin_layer eq $limit_supply_top}] \
  "supply layer settings" "$supply_layers, limit $limit_supply_top"
# Pads of the via stacks are allowed between the supply layers, straps are not.
set stray {}
set pad_limit [ord::microns_to_dbu 2.0]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $supply_layers && \
          max([$box getDX], [$box getDY]) > $pad_limit} {
        lappend stray "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set stray [lsort -unique $stray]
verdict [expr {[llength $stray] == 0}] "wires by layer" \
  [expr {[llength $stray] ? [join [lrange $stray 0 4] ", "] : "supply straps on $supply_layers, signals at most $limit_top"}]

# Trace the scan chains
# Repair may have put buffers or inverter pairs on the way, so the trace passes through them
# and counts the inversions.
proc buffered_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  for {set visited 0} {$visited < 100000 && [llength $pending] > 0} {incr visited} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      } else {
        lappend loads [list $iterm $parity]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list $bterm $parity]
    }
  }
  return $loads
}

proc flop_on_net {net} {
  set found {}
  foreach load [buffered_loads $net] {
    lassign $load term parity
    if {[string match *ITerm* $term] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list [$term getInst] $parity]
    }
  }
  return $found
}

array unset chain_of
set lengths {}
set parities {}
set chain_problems {}
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set in_term [$block findBTerm "$scan_port_in\[$chain\]"]
  set out_term [$block findBTerm "$scan_port_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set out_net [$out_term getNet]
  set net [$in_term getNet]
  set length 0
  set inversions 0
  set wanted_clock [expr {$chain == $fabric_chain ? "fabric_clk" : "compute_clk"}]
  set ended 0
  while {!$ended} {
    set next [flop_on_net $net]
    if {[llength $next] != 1} {
      set ended 1
      break
    }
    lassign [lindex $next 0] flop parity
    set inversions [expr {$inversions + $parity + 1}]
    if {[info exists chain_of([$flop getName])]} {
      lappend chain_problems "chain $chain loops at [$flop getName]"
      break
    }
    set chain_of([$flop getName]) $chain
    incr length
    if {[clock_port_of [$flop findITerm CLK]] ne $wanted_clock} {
      lappend chain_problems "chain $chain holds [$flop getName] of another clock"
    }
    if {[is_synchronizer_name [$flop getName]]} {
      lappend chain_problems "chain $chain holds synchronizer [$flop getName]"
    }
    set net [[$flop findITerm QN] getNet]
  }
  set reaches 0
  foreach load [buffered_loads $net] {
    lassign $load term parity
    if {$term eq $out_term} {
      set reaches 1
      set inversions [expr {$inversions + $parity}]
    }
  }
  lappend parities [expr {$inversions % 2 ? "inverting" : "true"}]
  if {!$reaches} {
    lappend chain_problems "chain $chain does not reach $scan_port_out\[$chain\]"
  }
  lappend lengths $length
}
set compute_lengths [lrange $lengths 0 [expr {$compute_chain_count - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths]}]
if {$spread > 1} {
  lappend chain_problems "compute chains differ by $spread flops"
}
set loose 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![info exists chain_of([$inst getName])]} {
    incr loose
  }
  if {[string match DFFHQN* $master_name] && ![is_synchronizer_name [$inst getName]]} {
    incr plain
  }
}
if {$loose > 0} {
  lappend chain_problems "$loose scan flops in no chain"
}
if {$plain > 0} {
  lappend chain_problems "$plain plain flops outside the synchronizers"
}
verdict [expr {[llength $chain_problems] == 0}] "scan chains" \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] ", "] : "lengths $lengths"}]
puts "check_floorplan: chain polarity from scan_in to scan_out: $parities"

# Check that scan_en reaches every scan enable, buffered and not inverted
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set reached 0
set inverted 0
foreach load [buffered_loads $enable_net] {
  lassign $load term parity
  if {[string match *ITerm* $term] && [[$term getMTerm] getName] eq "SE" && \
      [string match SDFH* [[[$term getInst] getMaster] getName]]} {
    incr reached
    incr inverted $parity
  }
}
set scan_flop_count [array size chain_of]
verdict [expr {$reached == $scan_flop_count && $reached > 0 && $inverted == 0}] "scan enable tree" \
  "$reached of $scan_flop_count scan enables, $inverted inverted"

# Report the verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
