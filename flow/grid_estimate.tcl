# Drop estimate of the power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the placed design
read_design_lefs
read_design_libraries
read_db $results_dir/3_place.odb
read_sdc $sdc_file
set_design_parasitics
estimate_parasitics -placement

# Feed the grid at the assumed bumps
# The feed points come from the same script as sign-off's power.sources, on this grid.
set bump_shift [setting_from_env BUMP_SHIFT {0 0}]
set estimate_dir $results_dir/grid_estimate
if {$bump_shift ne "0 0"} {
  append estimate_dir _[join $bump_shift _]
}
file mkdir $estimate_dir
write_def $estimate_dir/3_place.def
exec python3 [file join $project_dir scripts power_sources.py] $estimate_dir/3_place.def \
  --pitch $bump_pitch --pad $bump_pad --shift {*}$bump_shift --vsrc-dir $estimate_dir \
  > $estimate_dir/sources.toml \
  2> $estimate_dir/sources.log

# Price the cells at a flat toggle rate
# Each macro takes its Liberty power plus the specification's figure for it, as sign-off adds.
set_power_activity -global -activity $estimate_activity
foreach {master extra_mw} $macro_extra_mw {
  foreach inst [macros_of $master] {
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $extra_mw * 1e-3}]
  }
}
report_power

# Solve each supply
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $estimate_dir/$net_name.src \
    -voltage_file $estimate_dir/$net_name.voltage.csv
}
puts "grid_estimate: voltages in $estimate_dir"
