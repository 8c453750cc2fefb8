# ============================================================================
# place.tcl  Placement and design repair of the encoder slice
# ============================================================================

source flow/scripts/settings.tcl
set_thread_count $thread_count

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $pdn_db
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}

# A constraint that matches nothing stops the flow.
tee -quiet -variable sdc_messages [list read_sdc $func_sdc]
puts $sdc_messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_messages]} {
  error "$func_sdc names an object that the netlist lacks"
}

# So does an endpoint that no constraint reaches.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
puts $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "check_setup found unconstrained endpoints"
}

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# Clock nets are estimated on M5, where the tree will be routed, instead of
# the platform's average of 51 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.60
set cell_padding  1
remove_buffers
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left $cell_padding \
  -pad_right $cell_padding
estimate_parasitics -placement
write_db $global_place_db

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so scan_enable is
# released for the repair to buffer it, and held low again for the reports.
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
write_db $repair_db

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $report_dir/4_place_timing.rpt
tee -quiet -file $timing_report {report_design_area}
set report [open $timing_report a]
puts $report "Instances [llength [get_cells *]]"
close $report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $place_db
write_def $build_dir/4_place.def
