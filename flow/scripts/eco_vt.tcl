# ============================================================================
# eco_vt.tcl  Last hold misses below the port clock gates, by flavour swap
# ============================================================================
# The repair stage's port-gate session (eco_port_gate.tcl) keeps each
# gate's registers at their latency by placement estimates, and its hold
# repair reads the parasitics of the route before that session, in which
# the gate's new driver and delay buffers have no wires. Routed, the
# dealer's registers came 35 ps later at FF than on run T11, and 30
# endpoints missed hold at FF by up to 11.3 ps, every one a register below
# that gate (run T12). This stage times the routed database at FF with its
# own parasitics, and where a register below a port gate's driver misses
# hold, that driver and its leaf buffers take their SLVT flavour. A
# flavour keeps the cell's footprint and pins, so every wire stays and no
# route runs; the registers are clocked earlier and the gate's own clock
# is not changed.

source flow/scripts/top_settings.tcl
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count

set vt_db $build_dir/8_eco_vt.odb

read_db $build_dir/8_eco.odb
define_corners FF
foreach lib [concat [corner_libs FF] $sram_libs [list [slice_lib FF]]] {
  read_liberty -corner FF $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner FF $build_dir/8_eco_vt_before.spef

# Hold as the final stage reads it: the test controls are free, so that
# shift paths are seen too.
unset_case_analysis [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  unset_case_analysis [get_ports test_mode]
}

set block [ord::get_db_block]

# The port gates' drivers and the leaf buffers below each
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![string match port_gate_drive_* [$inst getName]]} continue
  set leaves {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      error "[$inst getName] drives [$leaf getName], which is not a leaf buffer"
    }
    lappend leaves $leaf
  }
  dict set drivers [$inst getName] $leaves
}
if {[dict size $drivers] == 0} {
  error "no port gate driver in $build_dir/8_eco.odb"
}

# The driver above a register's clock pin, if it is a port gate's
proc port_gate_driver {inst drivers} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set output [[$clock getNet] getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set input [[$output getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set output [[$input getNet] getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set driver [[$output getInst] getName]
  if {[dict exists $drivers $driver]} {
    return $driver
  }
  return ""
}

set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
set misses [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set marked {}
set below 0
foreach path $misses {
  set pin [get_property $path endpoint]
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} continue
  set inst [sta::sta_to_db_inst $cells]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no cell [get_full_name $cells] in the database"
  }
  set driver [port_gate_driver $inst $drivers]
  if {$driver ne ""} {
    incr below
    if {$driver ni $marked} {
      lappend marked $driver
    }
  }
}
puts [format "hold at FF: %.1f ps, %d endpoints under 0 ps, %d of them below a port gate's driver" \
  $hold_before [llength $misses] $below]

set swapped 0
foreach driver $marked {
  foreach inst [concat [list [$block findInst $driver]] [dict get $drivers $driver]] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> cell]} {
      error "[$inst getName] is a $master"
    }
    set fast [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$fast eq "NULL"} {
      error "no SLVT flavour of $master"
    }
    $inst swapMaster $fast
    incr swapped
  }
  puts "$driver and its [llength [dict get $drivers $driver]] leaves take the SLVT flavour"
}
puts [format "cells swapped: %d; hold at FF %.1f -> %.1f ps" $swapped $hold_before \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_db $vt_db
