# Clock insertion and skew

# Load a layout unless one is open
# A stage that sources this script keeps its own corners and parasitics. Alone, the script
# reads LAYOUT_FILE at SS and FF, and SPEF_FILE if given, else it estimates from placement.
set clock_report_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$clock_report_alone} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set layout_file [setting_from_env LAYOUT_FILE $results_dir/4_cts.odb]
  set spef_file [setting_from_env SPEF_FILE ""]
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
  puts "clock_report: reading $layout_file"
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    read_def $layout_file
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_design_parasitics
  if {$spef_file ne ""} {
    puts "clock_report: reading $spef_file"
    read_spef $spef_file
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

set clock_name compute_clk
if {![info exists clock_report_tag]} {
  set clock_report_tag [setting_from_env CLOCK_REPORT_TAG [file rootname [file tail $layout_file]]]
}
if {![info exists clock_report_judged]} {
  set clock_report_judged 1
}
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 380]
set skew_limit [setting_from_env CLOCK_SKEW_LIMIT 60]
foreach value [list $insertion_limit $skew_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    error "clock_report: limit $value is not a positive time in ps"
  }
}

# Name the group of a clock sink
# Registers are grouped by unit and by the clock gate above them. Each macro is a group.
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc sink_group {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  # A database read from DEF keeps the brackets of bus registers escaped
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "clock_report: no instance $inst_name"
  }
  set unit [lindex [split $inst_name .] 0]
  set gate [gate_above [$inst findITerm [lindex [split $pin_name /] end]]]
  if {[[$inst getMaster] isBlock]} {
    if {$gate ne ""} {
      lappend ::gated_macros $inst_name
    }
    return "macro $unit"
  }
  if {$gate ne ""} {
    regexp {^(.*)\.gate\.gate$} $gate -> gate
    return "[string map {\\ {}} $gate] gated"
  }
  return $unit
}

# Collect the clock sinks
# Clock gates are not sinks. A cell that drives a clock is left out.
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  set cell [$pin instance]
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks [get_full_name $pin]
  }
}
if {[llength $sinks] == 0} {
  error "clock_report: no clock sinks found"
}
puts "clock_report: [llength $sinks] clock sinks"

# Read the late arrival at every sink, at each corner
# The arrival is the late rising edge with the SDC's derates, counted from the clock port.
set pass 1
set gated_macros {}
set lines {}
set summary {}
foreach corner {slow fast} {
  array unset group_arrivals
  set arrivals {}
  set unread {}
  foreach pin_name $sinks {
    set pin [get_pins $pin_name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend unread $pin_name
      continue
    }
    lappend arrivals $late
    lappend group_arrivals([sink_group $pin_name]) $late
  }
  if {[llength $arrivals] == 0} {
    error "clock_report: no arrivals of $clock_name at corner $corner"
  }

  # Fail on a sink whose arrival could not be read
  if {[llength $unread] > 0} {
    set pass 0
    lappend summary "clock_report: $clock_report_tag $corner FAIL, [llength $unread] sinks with no readable arrival, first [lindex $unread 0]"
  }

  # Report each group
  lappend lines "" "corner $corner, $clock_name, late arrivals in ps" \
    [format "%-36s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  foreach group [lsort -dictionary [array names group_arrivals]] {
    set values $group_arrivals($group)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }

  # Judge insertion and skew
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set pass 0
  }
  lappend lines [format "%-36s %6d %8.1f %8s %8.1f %8.1f" all [llength $arrivals] $low "" $high $skew]
  lappend summary [format "clock_report: %s %s insertion %.1f ps (limit %s), skew %.1f ps (limit %s) %s" \
    $clock_report_tag $corner $high $insertion_limit $skew $skew_limit $verdict]
}

# Fail a macro that is clocked behind a clock gate
set gated_macros [lsort -unique $gated_macros]
if {[llength $gated_macros] > 0} {
  set pass 0
  lappend summary "clock_report: $clock_report_tag FAIL, macros behind a clock gate: [join $gated_macros {, }]"
}

# Count the cells between the clock port and each clock gate
# The plan wants every gate at one depth of the tree, so gated and free registers start alike.
proc depth_to_port {iterm} {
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

set gate_depths {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set depth [depth_to_port [$inst findITerm CLK]]
    lappend gate_depths $depth
    lappend lines [format "clock gate %-40s depth %d" [string map {\\ {}} [$inst getName]] $depth]
  }
}
set distinct_depths [lsort -unique -integer $gate_depths]
if {[llength $gate_depths] == 0} {
  set pass 0
  lappend summary "clock_report: $clock_report_tag FAIL, no clock gates found"
} elseif {[llength $distinct_depths] != 1 || [lindex $distinct_depths 0] < 0} {
  set pass 0
  lappend summary "clock_report: $clock_report_tag clock gates at depths [join $distinct_depths {, }] FAIL"
} else {
  lappend summary "clock_report: $clock_report_tag [llength $gate_depths] clock gates, all at depth $distinct_depths PASS"
}

# Write the report
set report_dir [setting_from_env REPORTS_DIR $results_dir/reports]
file mkdir $report_dir
set report_file $report_dir/clock_$clock_report_tag.txt
set channel [open $report_file w]
puts $channel [join [concat $lines [list ""] $summary] \n]
close $channel
puts [join $lines \n]
puts [join $summary \n]
puts "clock_report: wrote $report_file"

# Stop the session on a miss
# A stage that sources this script then fails. An estimate from placement is reported and
# not judged.
if {!$pass && !$clock_report_judged} {
  puts "clock_report: $clock_report_tag is an estimate before routing, not judged"
} elseif {!$pass} {
  if {$clock_report_alone} {
    exit 1
  }
  error "clock_report: $clock_report_tag FAIL, see $report_file"
}
