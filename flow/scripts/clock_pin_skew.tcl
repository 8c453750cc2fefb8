# ============================================================================
# clock_pin_skew.tcl  Skew allowed between the two clock pins
# ============================================================================

source flow/scripts/top_settings.tcl
source flow/scripts/backend_settings.tcl

set corner   $::env(CORNER)
set database $::env(SKEW_DB)
# One RC corner is extracted, so TT reads the slow corner's file.
set spef_corner [expr {$corner eq "FF" ? "FF" : "SS"}]
set spef     [file join [file dirname $database] final_$spef_corner.spef]
set sdc_file $::env(SKEW_SDC)
set report_path $::env(SKEW_REPORT)

proc stop {message} {
  puts "SKEW-FAIL $message"
  exit 1
}

# Extra source latency of ctrl_clk in ps, used by the self-test to move
# the pin outside the window that a run reported.
set offset 0
if {[info exists ::env(SKEW_OFFSET)]} {
  set offset $::env(SKEW_OFFSET)
}

foreach path [list $database $spef $sdc_file [slice_lib $corner]] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# One corner, routed parasitics
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $corner] $sram_libs [list [slice_lib $corner]]] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$offset != 0} {
  set_clock_latency -source $offset [get_clocks ctrl_clk]
}
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------
# ctrl_clk arriving d ps later than core_clk at the pins adds d to the
# setup slack and takes d from the hold slack of paths into ctrl_clk, and
# the reverse for paths out of it.
set slacks {}
set report [open $report_path w]
puts $report "Paths between core_clk and ctrl_clk on $database at $corner, ctrl_clk source latency $offset ps"
puts $report ""
puts $report [format "%-16s %-6s %9s %10s  %-44s %s" Direction Check Endpoints "Slack (ps)" Startpoint Endpoint]
foreach {direction from to} {core_to_ctrl core_clk ctrl_clk ctrl_to_core ctrl_clk core_clk} {
  foreach {check delay_type} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay_type \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      close $report
      stop "no $check path from $from to $to"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [expr {[get_property $worst slack]}]
    dict set slacks $direction $check $slack
    puts $report [format "%-16s %-6s %9d %10.1f  %-44s %s" $direction $check [llength $ends] $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts "FIGURE ${corner}_${direction}_${check} [format %.1f $slack]"
  }
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
set late  [expr {min([dict get $slacks core_to_ctrl hold], [dict get $slacks ctrl_to_core setup])}]
set early [expr {min([dict get $slacks core_to_ctrl setup], [dict get $slacks ctrl_to_core hold])}]
puts $report ""
puts $report [format "ctrl_clk may arrive up to %.1f ps later and up to %.1f ps earlier than core_clk at the pins" $late $early]
puts "FIGURE ${corner}_ctrl_clk_late [format %.1f $late]"
puts "FIGURE ${corner}_ctrl_clk_early [format %.1f $early]"

foreach {direction from to} {core_to_ctrl core_clk ctrl_clk ctrl_to_core ctrl_clk core_clk} {
  foreach delay_type {max min} {
    puts $report "\n==== $direction $delay_type"
    close $report
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay_type \
      -format full_clock -fields {slew cap fanout} -digits 1 >> $report_path
    set report [open $report_path a]
  }
}
close $report

if {$late < 0 || $early < 0} {
  stop "no skew window at $corner: late [format %.1f $late] ps, early [format %.1f $early] ps (see $report_path)"
}
puts "skew window at $corner: ctrl_clk late [format %.1f $late] ps, early [format %.1f $early] ps"
