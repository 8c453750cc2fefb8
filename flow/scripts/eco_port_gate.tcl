# ============================================================================
# eco_port_gate.tcl  Port clock gates clocked later, in the repair stage
# ============================================================================
# The port clock gates take their enables straight from ingress_valid and
# egress_ready. On the routed top of run T11 each gate drove its leaf
# buffers itself: the dealer's ICGx5 carried twelve leaves and 42.6 fF and
# took 82 ps, its 148 ps edge made each leaf take about 80 ps, and so the
# gate was clocked about 190 ps ahead of its own registers and of the
# register that the late change's input budgets count from. At 490 ps of
# external delay its enable then missed by 106.0 ps at the slow corner (run
# LB4), and by 47.7 ps once the late change had buffered the path again
# (run SO16); the late change may move neither the gate nor the tree.
#
# Each gate here takes the SLVT flavour of its master, whose enable setup
# at the slow corner is 24 ps shorter and whose delay is 34 ps shorter at
# the dealer's load (read on run T11), and its leaves take one strong
# driver beside the gate, so that the gate drives one pin and the leaves get
# a sharp edge. The branch below the gate becomes faster by what the gate
# and leaves no longer take, and delay buffers ahead of the gate's clock pin
# give that time back until the registers are clocked as before: their
# latency stays, and the gate's clock comes later by the time saved.
#
# Two other forms were tried on the inputs of run T11 and not kept: a gate
# cloned into each leaf gained 23 to 47 ps at the enable, since the enable
# then fanned out to twelve gates across 136 um, and one far register's
# clock reached 84 ps of slew; a gate moved beside its port put 150 um of
# clock wire on each side of it and made its registers 152 ps later
# (placement estimates).
#
# Latencies here are placement estimates at the slow corner, read before
# and after on the same estimates; the new cells are legalized and routed
# with the repair stage's other cells.

source flow/scripts/top_settings.tcl
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count

set gate_cells $build_dir/8_eco_gate_cells.txt

set port_gates    {u_ingress_dealer/u_port_gate/u_icg u_egress_output/u_port_gate/u_icg}
set driver_master BUFx24_ASAP7_75t_R
set delay_master  BUFx4_ASAP7_75t_R

read_db $route_db
define_corners SS
foreach lib [concat [corner_libs SS] $sram_libs [list [slice_lib SS]]] {
  read_liberty -corner SS $lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sink pins below a clock net, through tree buffers
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[sinks_below $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Largest slew in ps over pins
proc worst_slew {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [get_pins [iterm_name $iterm]] slew_max}]]
}

# Mean, least and largest arrival over pins
proc arrival_summary {iterms} {
  set values [lmap iterm $iterms {get_property [get_pins [iterm_name $iterm]] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $found $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $mterm] connect $net
}

set new_cells {}
estimate_parasitics -placement
foreach name $port_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no port clock gate $name"
  }
  set gate_name [string map {/ _ . _} $name]
  set clock_iterm [$gate findITerm CLK]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [sinks_below $gated]
  set leaves {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend leaves $iterm
    }
  }
  if {[llength $sinks] == 0 || [llength $leaves] == 0} {
    error "$name drives no registers"
  }
  set gate_before [get_property [get_pins $name/CLK] arrival_min_rise]
  set enable_before [get_property [get_pins $name/ENA] arrival_max_rise]
  set setup_before [get_property [get_pins $name/ENA] slack_max]
  lassign [arrival_summary $sinks] mean_before min_before max_before
  set slew_before [worst_slew $sinks]

  # The gate's SLVT flavour
  set master [[$gate getMaster] getName]
  if {![regexp {^(ICG.*)_ASAP7_75t_[A-Z]+$} $master -> size]} {
    error "$name is a $master"
  }
  set fast [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  if {$fast eq "NULL"} {
    error "no SLVT flavour of $master"
  }
  $gate swapMaster $fast
  lappend new_cells $name

  # One driver beside the gate takes every leaf.
  lassign [$gate getLocation] x y
  set driver [new_buffer port_gate_drive_$gate_name $driver_master $x $y]
  set driver_net [new_clock_net port_gate_drive_${gate_name}_net]
  foreach iterm $leaves {
    move_pin $iterm $driver_net
  }
  [$driver findITerm Y] connect $driver_net
  [$driver findITerm A] connect $gated
  lappend new_cells [$driver getName]
  estimate_parasitics -placement
  lassign [arrival_summary $sinks] mean_driven
  set saved [expr {$mean_before - $mean_driven}]

  # Delay buffers ahead of the gate's clock pin, one at a time, while the
  # registers come out earlier than before by more than half a buffer.
  set delays 0
  set mean_now $mean_driven
  set step 30.0
  while {$mean_before - $mean_now > $step / 2} {
    if {$delays >= 8} {
      error "$name: eight delay buffers and its registers still [format %.1f [expr {$mean_before - $mean_now}]] ps early"
    }
    set net [$clock_iterm getNet]
    set buffer [new_buffer port_gate_delay_${gate_name}_$delays $delay_master $x $y]
    set delayed [new_clock_net port_gate_delay_${gate_name}_${delays}_net]
    move_pin $clock_iterm $delayed
    set clock_iterm [$gate findITerm CLK]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    lappend new_cells [$buffer getName]
    incr delays
    estimate_parasitics -placement
    set previous $mean_now
    lassign [arrival_summary $sinks] mean_now
    set step [expr {$mean_now - $previous}]
  }
  set gate_after [get_property [get_pins $name/CLK] arrival_min_rise]
  set enable_after [get_property [get_pins $name/ENA] arrival_max_rise]
  set setup_after [get_property [get_pins $name/ENA] slack_max]
  lassign [arrival_summary $sinks] mean_after min_after max_after
  set slew_after [worst_slew $sinks]
  puts [format "%s: %d registers on %d leaves; %s to %s, driver and flavour save %.1f ps; %d delay buffers" \
    $name [llength $sinks] [llength $leaves] $master [$fast getName] $saved $delays]
  puts [format "  gate clock (early) %.1f -> %.1f ps (%+.1f); enable %.1f -> %.1f ps (%+.1f)" \
    $gate_before $gate_after [expr {$gate_after - $gate_before}] $enable_before $enable_after [expr {$enable_after - $enable_before}]]
  puts [format "  registers mean %.1f -> %.1f ps, range %.1f..%.1f -> %.1f..%.1f ps; clock slew at most %.1f -> %.1f ps" \
    $mean_before $mean_after $min_before $max_before $min_after $max_after $slew_before $slew_after]
  puts [format "  enable setup slack under these constraints %.1f -> %.1f ps" $setup_before $setup_after]
}

set file [open $gate_cells w]
foreach name $new_cells {
  puts $file $name
}
close $file
puts "cells new: [llength $new_cells]"
write_db $eco_start_db
