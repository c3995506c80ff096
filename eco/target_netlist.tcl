# Target netlist of the ECO
# The resynthesized netlist gets the release layout's scan flops, cells of registers and
# chain order, so that the layout update changes only the logic that the patch changed.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set eco_dir [setting_from_env ECO_RESULTS_DIR $project_dir/build/eco]
set results_dir $eco_dir

read_design_lefs
read_design_libraries
read_verilog $eco_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]

# Swap the flops as the floorplan stage does
source [file join $project_dir flow scan_swap.tcl]

# Give each register its cell in the release layout
set resized 0
set scan_sources {}
set release_file [open $eco_dir/release_registers.txt]
while {[gets $release_file line] >= 0} {
  set name [lindex $line 0]
  set master_name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "target_netlist: register $name of the release is not in the new netlist"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr resized
  }
  if {[llength $line] > 2} {
    lappend scan_sources $inst [lrange $line 2 end]
  }
}
close $release_file
puts "target_netlist: [expr {[llength $scan_sources] / 2}] scan flops, $resized registers given their release cell"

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

# Stitch the chains in the release order
set enable_net [port_net $scan_enable_port]
foreach {inst source} $scan_sources {
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect [source_net $source]
}

# Drive each scan output from its release source through a buffer
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set output_file [open $eco_dir/release_scan_outputs.txt]
while {[gets $output_file line] >= 0} {
  set out_net [port_net [lindex $line 0]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  regexp {\[([0-9]+)\]} [lindex $line 0] -> chain
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect [source_net [lrange $line 1 end]]
  [$buffer findITerm Y] connect $out_net
}
close $output_file

write_verilog $eco_dir/target.v
puts "target_netlist: wrote $eco_dir/target.v"
