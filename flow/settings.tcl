# Layout settings for dpda

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and paths
set design_name dpda
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file [setting_from_env SYNTH_NETLIST $project_dir/build/dpda/1_synth.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/dpda_func.sdc]
set results_dir [setting_from_env RESULTS_DIR $project_dir/build/layout]
set thread_count [setting_from_env NUM_CORES 4]
file mkdir $results_dir

# Technology and cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner libraries (SS, 0.63 V, 100 C)
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan
# The core is (cells + macros + taps) / 0.62 of the synthesized netlist, portrait at 1.5.
# Width is a whole number of sites (0.054 um), height a whole number of rows (0.27 um).
set site_name asap7sc7p5t
set core_width 191.430
set core_height 287.010
set core_margin 1.080
set target_utilization 0.62
set utilization_tolerance 0.03
# Scan, the clock tree and repair may add up to eight points before routing.
set placed_utilization_limit 0.70

# Macros
# Channels between facing pin edges are 20 um, so the rows in them keep taps after the halo.
set macro_channel 20.0
set macro_halo 1.0
# Stacked memories may stand 0.192 um apart, which the router needs between
# their pin columns, and still count as flush: no row fits in the gap.
set macro_flush_tolerance 0.2

# Pins
set west_pin_layer M4
set south_pin_layer M5
set pin_pitch_tracks 4
set west_pin_gap 4.0
set south_pin_center_fraction 0.28

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 40

# Power grid
# M9 straps stand 2.7 um apart, VSS and VDD in turn, as close as the wide-metal spacing of
# 1.0 um allows, so that every macro pin row meets a strap of its net every 5.4 um.
set rail_width 0.018
set strap_width 1.600
set strap_pitch 5.400
set macro_cut_pitch 0.100
set macro_max_columns 6
# Rails lie every 0.27 um from the core edge, VSS on even ones and VDD on odd ones. An M8
# bundle holds nine straps, one on every second rail, and each net has one every 10.8 um.
set row_height 0.270
set bundle_pitch 10.800
set m8_strap_width 0.320
set m8_vdd_center 2.970
set m8_vss_center 8.100
set m8_straps_per_bundle 9
set m8_row_strap_width 0.280
set row_strap_masters {fakeram_256x64 fakeram7_128x64}
# Their pin row straps reach 5 um past the halo, which leaves a 20 um channel between two such
# memories 8 um of bundles, holding an M9 strap of each net for the rails there. Longer reach
# over logic cuts the stacks of the rails below it, and those cells then drop more than the
# memory gains.
set row_strap_reach {fakeram_256x64 5.000 fakeram7_128x64 5.000}
set bundle_run 8.000
set m8_end_gap 0.200
set m8_clearance 0.050
set m8_cut_clearance 0.060
set m8_cut_pitch 0.114
set m8_min_array_width 0.300
set power_pin_layer M9

# Drop estimate
# The bump array is the one that sign-off's power.sources assume. The toggle rate gives
# about the power of the sign-off workload.
set bump_pitch 50
set bump_pad 16
set estimate_activity 0.1
set macro_extra_mw {fakeram7_2048x39 5.0 fakeram_256x128 2.0 fakeram_256x64 2.0 fakeram7_128x64 2.0}

# Scan
set compute_chain_count 15
set fabric_chain 15
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable_port scan_en
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_leaf_fanout 24
# Slew margin, in percent of the limit, for the repair of the nets behind scan_en at global
# route. Those routes read the scan-enable nets' slew up to 3 % under the extracted figure, and
# no later repair sees those nets (see repair_scan_enable_design).
set scan_enable_slew_margin 8
# Two-flop synchronizers stay plain and out of the chains. They are found by name and, as a
# fallback, by a data input that comes through buffers alone from the other clock.
set synchronizer_patterns {*_sync.first_stage* *_sync.q*}
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Placement
set place_density 0.66
set mouth_blockage_depth 6.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_layers {M1 M2 M8 M9}

# Reading the design
proc read_design_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_design_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc set_design_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Repair the nets behind the scan enable
# The functional constraints hold scan_en at 0, and the timer gives a constant net no slew, so
# repair_design passes every net behind scan_en by, in any stage that reads those constraints.
# The port is freed for one repair of slew and capacitance and then held again. The margin
# holds for every net in that repair; at global route of release 1.4 and the derivative only
# nets behind scan_en read over 220 ps, and release 1.4's layout came out unchanged. Timing
# repair never runs with the port free, because the functional clock would then time the
# shift paths.
proc repair_scan_enable_design {} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  repair_design -slew_margin $::scan_enable_slew_margin
  set_case_analysis 0 $port
}

# Report slew, capacitance and fanout limits with the scan enable free
# Under the functional constraints the nets behind scan_en carry no slew, so they are reported
# once more with the port free.
proc report_scan_enable_limits {} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  puts "limits with $::scan_enable_port free:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set_case_analysis 0 $port
}

# Macro queries
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_name $found]
}

proc compare_by_name {a b} {
  set names [list [$a getName] [$b getName]]
  if {[$a getName] eq [$b getName]} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary $names] 0] eq [$a getName] ? -1 : 1}]
}

# Clock domain of a register pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_synchronizer_name {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Router steps that OpenROAD has no command for
# The routing and finishing stages call procs of this file, which a change of router replaces.
source [setting_from_env LAYOUT_HOOKS $project_dir/tools/layout_hooks.tcl]

# Settings of a derivative
# A derivative built by these scripts names a file of its own settings in LAYOUT_SETTINGS,
# which is read last and overrides the values above.
set layout_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$layout_settings ne ""} {
  puts "settings: reading $layout_settings"
  source $layout_settings
}
