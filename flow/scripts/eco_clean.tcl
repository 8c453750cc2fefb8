# ============================================================================
# eco_clean.tcl  Markers left by the top's repair stage
# ============================================================================
# The repair stage (eco.tcl) routes every signal net of the top again and
# moves on with whatever markers its router could not clear; on run REL5 it
# left one (see eco_markers.tcl). This stage reads that route's marker
# report. With no marker the database passes through unchanged; otherwise
# the nets at the markers are routed again, and the stage stops if any
# marker is left.

source flow/scripts/top_settings.tcl
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
source flow/scripts/eco_route.tcl
source flow/scripts/eco_markers.tcl

set clean_db $build_dir/8_eco_clean.odb

read_db $build_dir/8_eco.odb
set block [ord::get_db_block]

set markers [eco_read_markers $report_dir/8_eco_drc.rpt]
if {[llength $markers] == 0} {
  puts "the repair stage left no marker"
  write_db $clean_db
  exit
}

# The router's layers and threads are those of the repair stage's route.
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count 14
set left [eco_route_markers $block $report_dir/8_eco_drc.rpt $report_dir/8_eco_clean_drc.rpt \
            $build_dir/logs/8_eco_clean_route]
if {$left > 0} {
  write_db $build_dir/8_eco_clean_unchecked.odb
  error "$left markers left after the nets at the repair stage's markers were routed again ($report_dir/8_eco_clean_drc.rpt)"
}
eco_check_routed $block
check_antennas -report_file $report_dir/8_eco_clean_antennas.rpt
global_connect
check_supply_pins

write_db $clean_db
