# ============================================================================
# final.tcl  Extraction, reports and hand-off files of a routed level
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# The top's last stage before this one swaps flavours below its port clock
# gates (eco_vt.tcl).
if {$design eq "bcenc_top"} {
  read_db $build_dir/8_eco_vt.odb
} else {
  read_db $build_dir/8_eco.odb
}
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Verilog readers reject a net that shares its name with an instance, as
# the clock tree's spine and zone buffers did with their nets, so such nets
# take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern {TAPCELL* FILLER* DECAP*} {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_db $final_db
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The platform's rules hold one RC corner, written under both corner names.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_SS.spef
file copy -force $build_dir/final_SS.spef $build_dir/final_FF.spef
read_spef -corner SS $build_dir/final_SS.spef
read_spef -corner FF $build_dir/final_FF.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $report_dir/final_timing.rpt
tee -quiet -file $timing_report {report_design_area}
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
check_antennas -report_file $report_dir/final_antennas.rpt
