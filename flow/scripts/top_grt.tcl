# ============================================================================
# top_grt.tcl  Global route and repair of the top
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# Slew repair allows for the routes that hold repair and the detailed
# router change later, and runs again in each hold pass: run T7 ended this
# stage with 94 pins over the slew limit (256 at sign-off, run SO8), most
# on the ingress nets to the slices (up to 400 um, one inverter driving
# three slices), after the hold buffers and the last full route had moved
# them.
#
# The margin is 35%: with 20%, the far ingress inverters that drive two
# slices over about 195 um read 0.23 to 0.27 ns here but 0.34 to 0.36 ns
# at sign-off (runs T8, SO12). The resizer finds 151 um the best distance
# between repeaters here and warns below it, so the wire limit stays.
set design_repair_args {-slew_margin 35 -max_wire_length 200}

# Setup is repaired with 20 ps in hand: run T8 read +2.0 ps here and
# -22.3 ps at sign-off (SO12), at a slice input whose long net had slowed
# its edge and at the outputs of the first merge node.
set grt_setup_margin 20

read_db $cts_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

source $platform_dir/setRC.tcl
# The scan controls are released for repair. The reset bypass stays off
# for setup repair, as in the tree stage, and on for hold repair.
unset_case_analysis [get_ports {scan_enable scan_in*}]
set test_mode_ports [get_ports -quiet test_mode]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# Hold repair on global-route parasitics reroutes the nets of each buffer
# before it places the next, which at the top had not ended after 36
# minutes on 1,629 endpoints. The routed parasitics are therefore written
# out and read back, so that the repair keeps them for the clock and for
# every net it leaves alone, and estimates only the nets it changes from
# placement. The router takes the changed nets at the end of each pass,
# and the next pass repairs what the new routes moved.
proc repair_hold_on_routes {} {
  global build_dir report_dir hold_margin hold_repair_args test_mode_ports design_repair_args grt_setup_margin
  set routed $build_dir/7_grt_routed
  estimate_parasitics -global_routing -spef_file $routed.spef
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner ${routed}_$corner.spef
    file delete ${routed}_$corner.spef
  }
  repair_design {*}$design_repair_args
  if {[llength $test_mode_ports] > 0} {
    unset_case_analysis $test_mode_ports
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
  if {[llength $test_mode_ports] > 0} {
    set_case_analysis 0 $test_mode_ports
  }
  if {[llength $hold_repair_args] > 0} {
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_congestion_hold.rpt
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
}

if {$grt_repair} {
  set_placement_padding -global -left 1 -right 1
  repair_design {*}$design_repair_args
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_hold_on_routes
  repair_hold_on_routes

  # The incremental routes of the hold buffers overflowed a few edges in
  # the crowded south end of the west column, which a full route clears.
  # The route moves a few clock and port paths again, which a last pass
  # takes.
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_hold_on_routes
  set_placement_padding -global -left 0 -right 0
}

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/7_antennas.rpt
global_connect
check_supply_pins
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
set timing_report $report_dir/7_grt_timing.rpt
tee -quiet -file $timing_report {report_design_area}
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $grt_db
