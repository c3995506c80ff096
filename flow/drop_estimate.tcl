# Drop estimate of a routed layout at many alignments of the bump array
#
# Inputs, from the environment:
#   DROP_ODB    the routed database, or DROP_DEF, its DEF
#   DROP_POWER  each instance's power on the workload, "name watts" a line, from the power
#               figures of one sign-off run on the same netlist (scripts/drop_sweep.py writes it)
#   DROP_JOBS   one alignment a line: "tag net layer x_low y_low x_high y_high ...", the
#               feed boxes of that net at that alignment (scripts/drop_sweep.py writes them)
#   DROP_KEEP   tags whose voltage files are kept (optional)
#   DROP_EDIT   a grid edit sourced on the layout before it is solved, to price it (optional)
# Each job prints "drop_estimate: job TAG NET" ahead of the solver's report, which
# scripts/drop_sweep.py reads.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

if {[info exists ::env(DROP_DEF)]} {
  read_design_lefs
  read_def $::env(DROP_DEF)
} else {
  read_db $::env(DROP_ODB)
}
puts "drop_estimate: layout read at [clock seconds]"
if {[info exists ::env(DROP_EDIT)] && $::env(DROP_EDIT) ne ""} {
  source $::env(DROP_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances from the kit
# The kit's wire values are in kilohms a micron at each layer's minimum width, and its vias
# in kilohms a cut. The solver takes ohms a square and ohms a cut. The kit gives M8 and M9
# no value; they take M7's sheet resistance, about 0.4 ohm a square.
set rc_file [open $platform_dir/setRC.tcl]
set sheet {}
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    dict set sheet $name [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set sheet $name [expr {$value * 1000.0}]
  }
}
close $rc_file
foreach name {M8 M9} {
  if {![dict exists $sheet $name]} {
    dict set sheet $name [dict get $sheet M7]
  }
}
if {![dict exists $sheet V9]} {
  dict set sheet V9 [dict get $sheet V8]
}
dict for {name value} $sheet {
  [$tech findLayer $name] setResistance $value
}
puts "drop_estimate: resistances $sheet"

# Supplies
set volts [setting_from_env DROP_VOLTS 0.7]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power from the sign-off power figures
set power_file [open $::env(DROP_POWER)]
set watts [dict create]
foreach line [split [read $power_file] \n] {
  if {[llength $line] == 2} {
    dict set watts [lindex $line 0] [lindex $line 1]
  }
}
close $power_file
set powered 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set value [dict get $watts $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    incr powered
    set total [expr {$total + $value}]
  }
}
if {$powered != [dict size $watts]} {
  error "drop_estimate: [dict size $watts] instances in the power file, $powered found in the layout"
}
puts "drop_estimate: [clock seconds] $powered instances powered, [format %.4f $total] W"

# Move each supply's block pins into its wires
# The solver feeds a net at its block pins, so those pins become plain wires and a pin of
# feed boxes takes their place for each job.
set source_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  dict set source_pins $net_name [list $port ""]
}

set keep [setting_from_env DROP_KEEP {}]
set out_dir [file dirname $::env(DROP_JOBS)]
set jobs_file [open $::env(DROP_JOBS)]
set jobs [split [string trim [read $jobs_file]] \n]
close $jobs_file
set dbu [$tech getDbUnitsPerMicron]
foreach job $jobs {
  set tag [lindex $job 0]
  set net_name [lindex $job 1]
  lassign [dict get $source_pins $net_name] port pin
  if {$pin ne ""} {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach {layer x_low y_low x_high y_high} [lrange $job 2 end] {
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  dict set source_pins $net_name [list $port $pin]
  puts "drop_estimate: job $tag $net_name at [clock seconds]"
  if {[lsearch -exact $keep $tag] >= 0} {
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $out_dir/$tag.$net_name.voltage.csv
  } else {
    analyze_power_grid -net $net_name -source_type FULL
  }
}
puts "drop_estimate: [llength $jobs] jobs done at [clock seconds]"
