# ============================================================================
# extract.tcl  Parasitics of a routed database into SPEF
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
# The top's repair stage times the routed top flat with its slices, which
# takes the netlist beside the parasitics.
# Cells without a timing view stay out of it, as in the final stage.
if {[info exists ::env(EXTRACT_VERILOG)]} {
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
  write_verilog -remove_cells $physical_only $::env(EXTRACT_VERILOG)
}
