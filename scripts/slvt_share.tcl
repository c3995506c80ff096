#!/usr/bin/env tclsh
# SLVT share of cells

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def ?LIMIT_PERCENT?"
  exit 2
}
lassign $argv design_file limit
if {$limit eq ""} {
  set limit 25
}
puts "slvt_share: reading $design_file, limit $limit%"

# Count standard cells by threshold flavour
# Taps, fillers and decaps carry no logic and are left out, so the share is
# the same on the synthesized netlist and on the routed layout.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set physical {^(TAPCELL|FILLER|FILLERxp|DECAP)}
set is_def [string equal -nocase [file extension $design_file] .def]
set in_components [expr {!$is_def}]
set channel [open $design_file]
while {[gets $channel line] >= 0} {
  if {$is_def} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set in_components 0
    }
    set pattern {^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(SL|L|R|SRAM)\M}
  } else {
    set pattern {^\s*(\S+)_ASAP7_75t_(SL|L|R|SRAM)\s+\S}
  }
  if {!$in_components} {
    continue
  }
  if {[regexp $pattern $line -> base flavour] && ![regexp $physical $base]} {
    dict incr counts $flavour
  }
}
close $channel

# Report the share
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cells found in $design_file"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "slvt_share: %-5s %8d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "slvt_share: FAIL, SLVT is %.2f%% of %d cells, above %s%%" $share $total $limit]
  exit 1
}
puts [format "slvt_share: PASS, SLVT is %.2f%% of %d cells, at most %s%%" $share $total $limit]
