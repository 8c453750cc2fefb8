# ============================================================================
# settings.tcl  Shared settings of the slice flow
# ============================================================================

set design       bcenc_slice
set build_dir    build/bcenc_slice
set report_dir   $build_dir/reports
set thread_count 8

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------
# RVT comes first, so flops, ties and clock buffers are RVT.
set vt_flavors {RVT LVT SLVT}

proc corner_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]

# DFFHQx4 has no scan twin, and SDFL flops take the falling edge.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICG*}

set tie_low_cell  TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tap_cell      TAPCELL_ASAP7_75t_R
set site_name     asap7sc7p5t

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_signal_layer  M2
set min_clock_layer   M4
set max_routing_layer M6
set pin_layers        {M4 M6}
set supply_pin_layer  M6

# ----------------------------------------------------------------------------
# Constraints and checkpoints
# ----------------------------------------------------------------------------
set func_sdc flow/constraints/bcenc_slice.func.sdc

set synth_netlist   $build_dir/1_synth.v
set floorplan_db    $build_dir/2_floorplan.odb
set pdn_db          $build_dir/3_pdn.odb
set global_place_db $build_dir/4_1_global_place.odb
set repair_db       $build_dir/4_2_repair_design.odb
set place_db        $build_dir/4_place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
set target_utilization 0.52
set scan_chain_count   4

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
# The power grid check looks at shapes only, so an instance whose supply pin
# is on no net would pass it.
proc check_supply_pins {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins on no net: [lrange $open_pins 0 9]"
  }
}
