# Scan flop swap

# Trace a data input back through buffers and inverters
proc data_source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

set block [ord::get_db_block]
set registers {}
array unset register_clock
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
    set register_clock([$inst getName]) [clock_port_of [$inst findITerm CLK]]
  }
}

# Mark the synchronizers
# Besides the named stages, a register whose data come through buffers alone from a register
# of the other clock is taken as a first stage, and the register it feeds so as its second.
array unset synchronizer
foreach inst $registers {
  if {[is_synchronizer_name [$inst getName]]} {
    set synchronizer([$inst getName]) named
    continue
  }
  set source [data_source_of [$inst findITerm D]]
  if {$source ne "NULL" && [is_register $source]} {
    set source_clock $register_clock([$source getName])
    if {$source_clock ne "" && $source_clock ne $register_clock([$inst getName])} {
      set synchronizer([$inst getName]) first
    }
  }
}
foreach inst $registers {
  set source [data_source_of [$inst findITerm D]]
  if {$source ne "NULL" && [info exists synchronizer([$source getName])] && \
      $synchronizer([$source getName]) eq "first" && ![info exists synchronizer([$inst getName])]} {
    set synchronizer([$inst getName]) second
  }
}

# Replace each plain flop by its scan twin
set swapped 0
set kept 0
foreach inst $registers {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix] || \
      ![info exists scan_twin($base)] || [info exists synchronizer($name)]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster $scan_twin($base)_$suffix]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set new_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $new_inst rename $name
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept registers kept plain, [array size synchronizer] synchronizer stages found"

# List the registers left plain
set plain_file [open $results_dir/scan_plain_registers.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists synchronizer($name)]} {
    puts $plain_file "$name synchronizer"
  } elseif {[is_register $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
    puts $plain_file "$name [[$inst getMaster] getName]"
  }
}
close $plain_file
