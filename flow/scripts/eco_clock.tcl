# ============================================================================
# eco_clock.tcl  Clock pins near the slew limit at the typical corner
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count

# Sign-off holds every clock pin to 60 ps of slew at the typical corner.
# Tree buffers whose sinks come within 3 ps of it are listed for a larger
# size in the repair stage.
set clock_slew_limit 57.0

read_db $eco_start_db
define_corners TT
foreach lib [concat [corner_libs TT] $sram_libs] {
  read_liberty -corner TT $lib
}
if {$design eq "bcenc_top"} {
  read_liberty -corner TT [slice_lib TT]
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_eco_before.spef

set drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {$name ni $drivers} {
      lappend drivers $name
      puts [format "%s %.1f ps, driven by %s" [get_full_name $pin] $slew $name]
    }
  }
}

set file [open $build_dir/8_eco_clock_drivers.txt w]
foreach name $drivers {
  puts $file $name
}
close $file
puts "clock drivers to upsize: [llength $drivers]"
