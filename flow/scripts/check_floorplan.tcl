# ============================================================================
# check_floorplan.tcl  Floorplan and scan check of the placed slice
# ============================================================================

source flow/scripts/settings.tcl

set min_corridor           12.0
set min_pin_halo           3.0
set min_edge_halo          1.0
set utilization_tolerance  0.01
set max_placed_utilization 0.60
set egress_reach           10.0

if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
if {[info exists ::env(CHECK_PLACE_DB)]} {
  set place_db $::env(CHECK_PLACE_DB)
}

set failures 0

proc verdict {ok label detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-34s %s" $label $detail]
  } else {
    puts [format "FAIL  %-34s %s" $label $detail]
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Tie cells on the scan pins leave at stitching and are not counted.
proc utilization {block} {
  global tie_low_cell
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tie_low_cell} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# The source of a net, followed back through buffers: a port name or a master name.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unconnected"
}

# ============================================================================
# Floorplan database
# ============================================================================
# The floorplan is read into a database of its own, beside the placed one.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start [utilization [[$floorplan getChip] getBlock]]
verdict [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
  "starting utilization" [format "%.3f against %.2f" $start $target_utilization]

# ============================================================================
# Placed database
# ============================================================================
read_db $place_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [box_microns [$block getDieArea]]
set core  [box_microns [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_middle [expr {($die_y0 + $die_y1) / 2.0}]

set placed [utilization $block]
verdict [expr {$placed <= $max_placed_utilization}] \
  "placed utilization" [format "%.3f, at most %.2f" $placed $max_placed_utilization]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
verdict [expr {[llength $srams] == 5}] "SRAM count" "[llength $srams] found"

# Every signal pin of a placed SRAM must sit on its west edge, which faces the
# logic or the port edge.
foreach inst $srams {
  set name [$inst getName]
  set box  [box_microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1

  verdict [expr {[$inst getOrient] eq "R0"}] "orientation $name" [$inst getOrient]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "fixed $name" [$inst getPlacementStatus]
  verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] \
    "inside core $name" [format "%.2f %.2f %.2f %.2f" {*}$box]

  set west_pins 0
  set other_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMin] == [[$inst getBBox] xMin]} {
      incr west_pins
    } else {
      incr other_pins
    }
  }
  verdict [expr {$other_pins == 0 && $west_pins > 0}] \
    "pins on west edge $name" "$west_pins on the west edge, $other_pins elsewhere"

  set front [list [expr {$x0 - $min_corridor}] $y0 $x0 $y1]
  set blocked {}
  foreach other $srams {
    if {$other ne $inst && [overlaps $front [box_microns [$other getBBox]]]} {
      lappend blocked [$other getName]
    }
  }
  verdict [expr {[llength $blocked] == 0 && [lindex $front 0] >= $core_x0}] \
    "clear pin front $name" [format "%.1f um in front, blocked by {%s}" $min_corridor $blocked]

  set keep_out [list [expr {$x0 - $min_pin_halo}] [expr {$y0 - $min_edge_halo}] \
    [expr {$x1 + $min_edge_halo}] [expr {$y1 + $min_edge_halo}]]
  set intruders 0
  foreach cell $cells {
    if {[overlaps $keep_out [box_microns [$cell getBBox]]]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "halo $name" \
    [format "%d cells within %.1f um of the pin edge or %.1f um of the others" $intruders $min_pin_halo $min_edge_halo]
}

# ----------------------------------------------------------------------------
# SRAM arrangement
# ----------------------------------------------------------------------------
proc srams_of {master_name} {
  global srams
  set found {}
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set corridor_east $core_x1
foreach inst [srams_of fakeram_256x128] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  verdict [expr {$core_x1 - $x1 <= 1.0}] "tile buffer on east edge" [format "%.2f um from the edge" [expr {$core_x1 - $x1}]]
  set corridor_east [expr {min($corridor_east, $x0)}]
}
foreach inst [concat [srams_of fakeram_256x64] [srams_of fakeram7_128x64]] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  verdict [expr {$corridor_east - $x1 >= $min_corridor}] "level store west of corridor" \
    [format "%s, corridor %.2f um" [$inst getName] [expr {$corridor_east - $x1}]]
  verdict [expr {$y1 > $die_middle}] "level store in north half" [format "top at %.2f um" $y1]
}
set queue_top $core_y0
foreach inst [srams_of fakeram7_64x256] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  verdict [expr {$y0 - $core_y0 <= 1.0 && $x1 < ($core_x0 + $core_x1) / 2.0}] \
    "output queue at south-west" [format "%.2f %.2f" $x0 $y0]
  set queue_top [expr {max($queue_top, $y1)}]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
set bad_side {}
set bad_layer {}
set bad_half {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box_microns $shape] x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2.0}]
      if {abs($x0 - $die_x0) > 1e-3} {
        lappend bad_side $name
      }
      if {$layer ni $pin_layers} {
        lappend bad_layer "$name:$layer"
      }
      if {[string match tile_* $name] && $y < $die_middle} {
        lappend bad_half $name
      }
      if {[string match block_* $name] && ($y > $die_middle || $y > $queue_top + $egress_reach)} {
        lappend bad_half $name
      }
    }
  }
}
verdict [expr {[llength $bad_side] == 0}] "pins on west edge" "[llength $bad_side] elsewhere [lrange $bad_side 0 3]"
verdict [expr {[llength $bad_layer] == 0}] "pins on $pin_layers" "[llength $bad_layer] elsewhere [lrange $bad_layer 0 3]"
verdict [expr {[llength $bad_half] == 0}] "ingress north, egress by queue" "[llength $bad_half] misplaced [lrange $bad_half 0 3]"

set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict [expr {$min_signal_layer eq "M2" && $max_routing_layer eq "M6" && $supply_pin_layer eq "M6"}] \
  "routing layer settings" "signals $min_signal_layer to $max_routing_layer, supply pins $supply_pin_layer"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "grid at or below $max_routing_layer" "$high_shapes shapes above"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq $supply_pin_layer}] "$supply pins" "on {$layers}"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set flops 0
set plain {}
set loose_enable {}
set gates 0
set loose_gates {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName]:$master"
  }
  if {[string match SDFH* $master]} {
    incr flops
    foreach pin {SE SI} {
      set source [net_source [[$inst findITerm $pin] getNet]]
      if {$source ni [list $tie_low_cell scan_enable] && ![string match scan_in* $source] && ![string match SDFH* $source]} {
        lappend loose_enable "[$inst getName]/$pin:$source"
      }
    }
  }
  if {[string match ICG* $master]} {
    incr gates
    set source [net_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_enable"} {
      lappend loose_gates "[$inst getName]:$source"
    }
  }
}
verdict [expr {[llength $plain] == 0 && $flops > 0}] "every flop a scan flop" "$flops SDFH, [llength $plain] others [lrange $plain 0 3]"
verdict [expr {[llength $loose_enable] == 0}] "scan pins tied or chained" "[llength $loose_enable] loose [lrange $loose_enable 0 3]"
verdict [expr {[llength $loose_gates] == 0}] "clock gates on scan_enable" "$gates gates, [llength $loose_gates] loose [lrange $loose_gates 0 3]"

set chain_ports [list [llength [get_ports {scan_in[*]}]] [llength [get_ports {scan_out[*]}]]]
verdict [expr {$chain_ports eq [list $scan_chain_count $scan_chain_count]}] \
  "scan chain ports" "scan_in and scan_out widths $chain_ports for $scan_chain_count chains"

# ============================================================================
# Result
# ============================================================================
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
