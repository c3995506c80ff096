# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file [setting_from_env LAYOUT_FILE $results_dir/3_place.def]
set picture_file [setting_from_env PICTURE_FILE [file rootname $layout_file].png]
set heat_map [setting_from_env HEAT_MAP ""]
set picture_width [setting_from_env PICTURE_WIDTH 1200]

# Read the layout
puts "picture: reading $layout_file"
read_design_lefs
read_def $layout_file

# Leave the power grid out of this session's copy, so that cells and macros show
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Add one heat map on request
if {$heat_map ne ""} {
  puts "picture: showing the heat map $heat_map"
  save_image -width $picture_width -display_option [list "Heat Maps/$heat_map" true] $picture_file
} else {
  save_image -width $picture_width $picture_file
}
puts "picture: wrote $picture_file"
