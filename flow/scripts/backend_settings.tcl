# ============================================================================
# backend_settings.tcl  Scan, clock tree and routing settings by level
# ============================================================================

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
set scan_db  $build_dir/5_scan.odb
set cts_db   $build_dir/6_cts.odb
set grt_db   $build_dir/7_grt.odb
set route_db $build_dir/8_route.odb
# The repair stage starts at the top from the routed database with its port
# clock gates redone (eco_port_gate.tcl), and at the slice from the route.
if {$design eq "bcenc_top"} {
  set eco_start_db $build_dir/8_eco_gate.odb
} else {
  set eco_start_db $route_db
}
set final_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock, each with its scan_in and scan_out bit. At the top the
# slices' chains run straight from the ports, and the top's own four chains
# follow them, the first holding only the ctrl_clk registers.
if {$design eq "bcenc_top"} {
  set scan_chain_plan {ctrl_clk {32} core_clk {33 34 35}}
} else {
  set scan_chain_plan {core_clk {0 1 2 3}}
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one, so repair sees
# both. The SRAM views are typical only and serve both corners.
proc read_corner_libraries {} {
  global design sram_libs
  define_corners SS FF
  foreach corner {SS FF} {
    set libs [concat [corner_libs $corner] $sram_libs]
    if {$design eq "bcenc_top"} {
      lappend libs [slice_lib $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so hold is repaired with a margin.
set hold_margin    10
set cts_extra_args {}

# Repair on global-route parasitics
set grt_repair 1

# Hold repair may not spend setup slack. At the top, with setup allowed to
# suffer, it ran out of buffers (RSZ-0060) on scan paths between gated and
# free branches of the tree.
set hold_repair_args {}

# The later clock and the one delayed to meet it at the registers they share
if {$design eq "bcenc_top"} {
  set balanced_clocks {core_clk ctrl_clk}
} else {
  set balanced_clocks {}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The top routes only in its band, column and channels, where the
# platform's 25% reserve left 9,249 overflowing edges after three rounds.
if {$design eq "bcenc_top"} {
  set layer_adjustments [list $min_signal_layer-$max_routing_layer 0.10]
} else {
  set layer_adjustments [list $min_signal_layer-$max_routing_layer 0.25]
}
set antenna_rounds    3

# Decoupling cells first, then plain fillers down to the half site.
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
