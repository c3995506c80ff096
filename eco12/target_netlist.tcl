# Target netlist of release 1.2

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco12]
set results_dir $eco_dir

read_design_lefs
read_design_libraries
read_verilog $eco_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]

# Swap the flops as the floorplan stage does
source [file join $project_dir flow scan_swap.tcl]

# Read the places of release 1.1's registers
set place_file [open $eco_dir/release_places.txt]
while {[gets $place_file line] >= 0} {
  set place([lindex $line 0]) [lrange $line 1 2]
}
close $place_file

# Give each register its cell in release 1.1's layout
set resized 0
set source_of [dict create]
set release_file [open $eco_dir/release_registers.txt]
while {[gets $release_file line] >= 0} {
  set name [lindex $line 0]
  set master_name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "target_netlist: register $name of release 1.1 is not in the new netlist"
  }
  set release_register($name) 1
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr resized
  }
  if {[llength $line] > 2} {
    dict set source_of $name [lrange $line 2 end]
  }
}
close $release_file
puts "target_netlist: [dict size $source_of] release scan flops, $resized registers given their release cell"

# Order each release chain from its scan input
set chain_outputs [dict create]
set output_file [open $eco_dir/release_scan_outputs.txt]
while {[gets $output_file line] >= 0} {
  regexp {\[([0-9]+)\]} [lindex $line 0] -> chain
  dict set chain_outputs $chain [lrange $line 1 end]
}
close $output_file
set follower [dict create]
dict for {name source} $source_of {
  dict set follower [lrange $source 0 1] $name
}
set chain_count [expr {$fabric_chain + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set key [list port "$scan_port_in\[$chain\]"]
  while {[dict exists $follower $key]} {
    set name [dict get $follower $key]
    lappend flops $name
    set key [list register $name]
  }
  if {[lrange [dict get $chain_outputs $chain] 0 1] ne $key} {
    error "target_netlist: release chain $chain does not end at its scan output"
  }
  set chains($chain) $flops
}

# Find the added scan flops
# The synchronizer stages stay plain, so every added SDFH flop goes into a chain.
set added_names {}
foreach inst [$block getInsts] {
  if {![info exists release_register([$inst getName])] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend added_names [$inst getName]
  }
}
set added_flops [lmap name [lsort -dictionary $added_names] {$block findInst $name}]

# Estimate where each added flop will be placed
# The placer puts it among the release registers that its logic links it to, so take
# their mean place, looking up to three gates away and past no register.
set search_depth 3
set busy_net_pins 32
proc linked_places {start} {
  set places {}
  set seen([$start getName]) 1
  set frontier [list $start]
  for {set level 0} {$level < $::search_depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::busy_net_pins || \
            [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[info exists seen([$other_inst getName])]} {
            continue
          }
          set seen([$other_inst getName]) 1
          if {![is_register $other_inst]} {
            lappend next $other_inst
          } elseif {[info exists ::place([$other_inst getName])]} {
            lappend places $::place([$other_inst getName])
          }
        }
      }
    }
    set frontier $next
  }
  return $places
}

foreach inst $added_flops {
  set name [$inst getName]
  set places [linked_places $inst]
  if {[llength $places] == 0} {
    error "target_netlist: no release register near $name"
  }
  set x 0.0
  set y 0.0
  foreach point $places {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set place($name) [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  puts [format "target_netlist: %s near (%.1f, %.1f) um, from %d release registers" $name {*}$place($name) [llength $places]]
}

# Find the cheapest place in a chain for a flop
# Inserting between two neighbours costs the scan wire added, in Manhattan distance. The
# first and last flops keep their ports.
proc distance {a b} {
  lassign $::place($a) ax ay
  lassign $::place($b) bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc best_insertion {name chain} {
  set flops $::chains($chain)
  set best_cost Inf
  set best_index -1
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set before [lindex $flops $index]
    set after [lindex $flops [expr {$index + 1}]]
    set cost [expr {[distance $before $name] + [distance $name $after] - [distance $before $after]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_index $index
    }
  }
  return [list $best_cost $best_index]
}

set insertions {}
proc insert_flop {name chain} {
  lassign [best_insertion $name $chain] cost index
  set before [lindex $::chains($chain) $index]
  set after [lindex $::chains($chain) [expr {$index + 1}]]
  set ::chains($chain) [linsert $::chains($chain) [expr {$index + 1}] $name]
  dict set ::source_of $name [list register $before QN]
  dict set ::source_of $after [list register $name QN]
  lappend ::insertions [list $name $chain $before $after [format %.1f $cost]]
}

# Share the added flops out over the chains of their clock
# Every chain of the group ends within one flop of the others. Chains that must grow
# take their flop first, the one farthest from its nearest flop choosing first; the
# flops left over then go where they cost least.
proc share_out {flops group} {
  set total [llength $flops]
  foreach chain $group {
    incr total [llength $::chains($chain)]
  }
  set shortest [expr {$total / [llength $group]}]
  foreach chain $group {
    set length [llength $::chains($chain)]
    set least($chain) [expr {max(0, $shortest - $length)}]
    set most($chain) [expr {$shortest + 1 - $length}]
    set taken($chain) 0
    if {$most($chain) < 0} {
      error "target_netlist: chain $chain is already longer than the group allows"
    }
  }
  set left $flops
  while {[llength $left] > 0} {
    set needy {}
    foreach chain $group {
      if {$taken($chain) < $least($chain)} {
        lappend needy $chain
      }
    }
    set choice {}
    if {[llength $needy] > 0} {
      foreach chain $needy {
        set nearest {}
        foreach name $left {
          set cost [lindex [best_insertion $name $chain] 0]
          if {$nearest eq {} || $cost < [lindex $nearest 0]} {
            set nearest [list $cost $name $chain]
          }
        }
        if {$choice eq {} || [lindex $nearest 0] > [lindex $choice 0]} {
          set choice $nearest
        }
      }
    } else {
      foreach chain $group {
        if {$taken($chain) >= $most($chain)} {
          continue
        }
        foreach name $left {
          set cost [lindex [best_insertion $name $chain] 0]
          if {$choice eq {} || $cost < [lindex $choice 0]} {
            set choice [list $cost $name $chain]
          }
        }
      }
    }
    if {$choice eq {}} {
      error "target_netlist: no chain of [join $group {, }] can take [join $left {, }]"
    }
    lassign $choice cost name chain
    insert_flop $name $chain
    incr taken($chain)
    set left [lsearch -all -inline -not -exact $left $name]
  }
}

set compute_flops {}
set fabric_flops {}
foreach inst $added_flops {
  switch [clock_port_of [$inst findITerm CLK]] {
    compute_clk {lappend compute_flops [$inst getName]}
    fabric_clk {lappend fabric_flops [$inst getName]}
    default {error "target_netlist: [$inst getName] has no known clock"}
  }
}
set compute_group {}
for {set chain 0} {$chain < $compute_chain_count} {incr chain} {
  lappend compute_group $chain
}
share_out $compute_flops $compute_group
share_out $fabric_flops [list $fabric_chain]

# Check the balance of the compute chains
set compute_lengths {}
foreach chain $compute_group {
  lappend compute_lengths [llength $chains($chain)]
}
if {[tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths] > 1} {
  error "target_netlist: compute chains differ by more than one flop: $compute_lengths"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "target_netlist: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc source_net {source} {
  lassign $source kind name pin
  if {$kind eq "port"} {
    return [port_net $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "target_netlist: scan source $name is not in the new netlist"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# Stitch the chains
set enable_net [port_net $scan_enable_port]
dict for {name source} $source_of {
  set inst [$block findInst $name]
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect [source_net $source]
}

# Drive each scan output from its release source through a buffer
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
dict for {chain source} $chain_outputs {
  set out_net [port_net "$scan_port_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect [source_net $source]
  [$buffer findITerm Y] connect $out_net
}

# Record the insertions and the new chains
# Each scan flop inverts, so a chain of odd length gives scan_out the complement of scan_in.
# The neighbours are those of the finished chain, and the wire is the estimate at insertion.
set record [open $eco_dir/scan_insertions.txt w]
puts $record "# flop chain previous next estimated_wire_um"
foreach insertion $insertions {
  lassign $insertion name chain - - cost
  set index [lsearch -exact $chains($chain) $name]
  set previous [lindex $chains($chain) [expr {$index - 1}]]
  set next [lindex $chains($chain) [expr {$index + 1}]]
  puts $record [list $name $chain $previous $next $cost]
  puts "target_netlist: $name into chain $chain after $previous, about $cost um of scan wire added"
}
puts $record "# chain flops scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $chains($chain)]
  set polarity [expr {$length % 2 ? "complement" : "true"}]
  puts $record [list $chain $length $polarity]
  puts "target_netlist: chain $chain has $length flops, scan_out gives the [expr {$length % 2 ? {complement} : {true value}}]"
}
close $record

# Record the clock of each added register
# The ECO stage checks that the layout clocks each one from a leaf of the same clock and gate.
set register_record [open $eco_dir/added_registers.txt w]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [info exists release_register([$inst getName])]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set gate none
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
    set gate [[$driver getInst] getName]
  }
  puts $register_record [list [$inst getName] [clock_port_of $clock_iterm] $gate]
}
close $register_record

write_verilog $eco_dir/target.v
puts "target_netlist: wrote $eco_dir/target.v"
