# ============================================================================
# top_settings.tcl  Slice views and checkpoints of the top level
# ============================================================================

# Platform, cell libraries and cell choices are shared with the slice.
source flow/scripts/settings.tcl

set design       bcenc_top
set build_dir    build/bcenc_top
set report_dir   $build_dir/reports

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
set slice_master bcenc_slice
set view_dir     $build_dir/views
set slice_lef    $view_dir/$slice_master.lef

proc slice_lib {corner} {
  global view_dir slice_master
  return $view_dir/${slice_master}_$corner.lib
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set max_routing_layer M7
set supply_pin_layer  M9

# ----------------------------------------------------------------------------
# Constraints and checkpoints
# ----------------------------------------------------------------------------
set func_sdc  flow/constraints/bcenc_top.func.sdc
set shift_sdc flow/constraints/bcenc_top.shift.sdc

set synth_netlist   $build_dir/1_synth.v
set floorplan_db    $build_dir/2_floorplan.odb
set pdn_db          $build_dir/3_pdn.odb
set global_place_db $build_dir/4_1_global_place.odb
set repair_db       $build_dir/4_2_repair_design.odb
set place_db        $build_dir/4_place.odb
set layout_image    $build_dir/4_place.png
