# ============================================================================
# eco_slew.tcl  Slew and capacitance repair of a routed level
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count

# Slew binds at the slow corner, which is loaded alone, so that the port
# constraints take the reference registers that sign-off takes there.
read_db $eco_start_db
define_corners SS
foreach lib [concat [corner_libs SS] $sram_libs] {
  read_liberty -corner SS $lib
}
if {$design eq "bcenc_top"} {
  read_liberty -corner SS [slice_lib SS]
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
read_spef $build_dir/8_eco_before.spef
source $platform_dir/setRC.tcl

# The test controls are free, so that their trees are repaired as well.
unset_case_analysis [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  unset_case_analysis [get_ports test_mode]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts "before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design
puts "after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# ----------------------------------------------------------------------------
# Repeaters on the nets that slew repair leaves
# ----------------------------------------------------------------------------
# Slew repair leaves long two-pin nets whose routes it reads from the
# routed parasitics: on the routed top of run T9, two scan outputs ran
# about 570 um from their port buffer beside slice 2 to their pins on the
# south edge (0.39 ns), and one 170 um net between two repeaters read
# 0.33 ns. Each such net takes repeaters along the path from its load back
# to its driver, first along the load's row and then along the driver's
# column, one every repeater_step; they are placed legally by the repair
# stage with its hold buffers.
set repeater_step 60.0
set repeater_cell BUFx8_ASAP7_75t_R

# Pins over the slew limit, read from the check's report
proc slew_violators {} {
  set text ""
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Location in um of a pin or port
proc pin_location_um {pin} {
  set name [get_full_name $pin]
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [llength [get_pins -quiet $name]] == 0} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set repeaters 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no single pin or port named $name"
  }
  set net [get_nets -of_objects $pin]
  set drivers {}
  set loads {}
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers $other
    } else {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    puts "slew at $name left: its net has [llength $drivers] drivers and [llength $loads] loads"
    continue
  }
  lassign [pin_location_um [lindex $drivers 0]] xd yd
  lassign [pin_location_um [lindex $loads 0]] xl yl
  set length [expr {abs($xd - $xl) + abs($yd - $yl)}]
  set count [expr {int(ceil($length / $repeater_step)) - 1}]
  set load [lindex $loads 0]
  for {set index 1} {$index <= $count} {incr index} {
    # The point index steps back from the load, along the load's row first
    set back [expr {$index * $length / ($count + 1)}]
    set dx [expr {abs($xd - $xl)}]
    if {$back <= $dx} {
      set x [expr {$xl + ($xd > $xl ? $back : -$back)}]
      set y $yl
    } else {
      set x $xd
      set y [expr {$yl + ($yd > $yl ? $back - $dx : $dx - $back)}]
    }
    # The resizer adds a number to the name to keep it unique.
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $load -location [list $x $y] \
      -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters]
    if {[get_property $buffer ref_name] ne $repeater_cell} {
      error "no repeater was placed before [get_full_name $load]"
    }
    # Its input is the next load.
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
  puts [format "%s: %.0f um from driver to load, %d repeaters" $name $length $count]
}
puts "repeaters on long nets: $repeaters"
# Each driver's net keeps its old routed parasitics here, to its first
# repeater now, so this count is read again only after the route.
puts "pins over the slew limit as read here: [sta::max_slew_violation_count]"

# New and resized cells are listed for the hold stage, which legalizes them
# and routes their nets again.
# ----------------------------------------------------------------------------
# Setup on routed parasitics
# ----------------------------------------------------------------------------
# Global route reads long nets faster than the routed top does: run T9 met
# setup there with 15.0 ps in hand and missed by 12.7 ps after its route,
# on a 42 fF net into a slice's tile_data pin whose 0.48 ns edge the
# slice's view times with 163 ps of setup. Setup is repaired here at the
# slow corner on the routed parasitics, with the test controls held off as
# in the earlier stages; the changed cells are legalized and routed with
# the hold buffers.
set_case_analysis 0 [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
puts [format "setup before repair: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -setup_margin 5 -repair_tns 100
puts [format "setup after repair: %.1f ps (changed nets estimated from placement)" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# ----------------------------------------------------------------------------
# Hold through the slices at the slow corner
# ----------------------------------------------------------------------------
# The slow corner's flat hold list sets the margins (eco_flat_hold.tcl), and
# hold is repaired here with this corner's setup in view; the fast corner's
# repair follows in the hold stage. The new buffers are legalized and
# routed there with the other changed cells.
if {$design eq "bcenc_top"} {
  source flow/scripts/eco_flat_hold.tcl
  puts [apply_flat_hold_margins $::env(ECO_FLAT_HOLD) $func_sdc]
  puts [format "hold before repair at SS: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_timing -hold -hold_margin 5 {*}$hold_repair_args
  puts [format "hold after repair at SS: %.1f ps, setup %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
# The cells of the port clock gates' session before this one are legalized
# and routed with these.
if {$design eq "bcenc_top"} {
  set file [open $build_dir/8_eco_gate_cells.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne "" && $name ni $changed} {
      if {[$block findInst $name] eq "NULL"} {
        error "no cell $name from the port clock gates' session"
      }
      lappend changed $name
    }
  }
  close $file
}
set file [open $build_dir/8_eco_slew_cells.txt w]
foreach name $changed {
  puts $file $name
}
close $file
puts "cells new or resized: [llength $changed]"
write_db $build_dir/8_eco_slew.odb
