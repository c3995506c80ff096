# Scan chain tracing

# Trace a pin back through buffers and inverter pairs to the register or port that drives it
proc scan_source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inversions % 2 != 0} {
          error "scan_trace: [$bterm getName] reaches a scan pin inverted"
        }
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      if {$inversions % 2 != 0} {
        error "scan_trace: [$inst getName] reaches a scan pin inverted"
      }
      return [list register [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Write the chains of the loaded layout, scan input first, as the placement stage does
proc write_scan_chains {file_name} {
  set block [ord::get_db_block]
  set chains [open $file_name w]
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp "^$::scan_port_out\\\[(\[0-9\]+)\\\]\$" $bterm -> chain]} {
      continue
    }
    set flops {}
    set source [scan_source_of [[$block findBTerm $bterm] getNet]]
    while {[lindex $source 0] eq "register"} {
      set inst [$block findInst [lindex $source 1]]
      if {[llength $flops] > 20000} {
        error "scan_trace: chain $chain does not end"
      }
      set flops [linsert $flops 0 [$inst getName]]
      set source [scan_source_of [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "$::scan_port_in\[$chain\]"]} {
      error "scan_trace: chain $chain starts at '$source'"
    }
    foreach name $flops {
      puts $chains "$chain $name"
    }
    puts "scan_trace: chain $chain has [llength $flops] flops"
  }
  close $chains
}
