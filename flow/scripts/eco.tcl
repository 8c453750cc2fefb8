# ============================================================================
# eco.tcl  Last hold repairs on a routed level
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

set eco_db $build_dir/8_eco.odb


# The slice's hold margin covers what flat timing reads worse than this
# stage inside a block. Its input ports take 10 ps more, below: with 10 ps
# for every path, a slice input read +0.7 ps on the routed slice and
# -4.4 ps at sign-off, whose extraction gave the fast corner's clock 5 ps
# less latency at the reference register (run SO7). A margin of 20 ps for
# every path put about 5,000 hold buffers into the routed slice, and its
# detailed route stopped on a pin that had lost its access (DRT-1231, run
# S4a).
if {$design eq "bcenc_top"} {
  set eco_hold_margin 5
  set eco_input_margin 0
} else {
  set eco_hold_margin 10
  set eco_input_margin 10
}

# At the top every signal net is routed again after the repair (see
# eco_route.tcl); the slice's stage routes the nets of changed cells alone,
# which routed clean with 208 hold buffers (run S4c).
set eco_route_all [expr {$design eq "bcenc_top"}]
source flow/scripts/eco_route.tcl

# Hold is repaired with the fast corner alone. The port constraints take
# their reference register from the loaded corners, so with the slow corner
# loaded too they chose other registers than sign-off does at the fast
# corner, and the slice's input ports read 8 ps better here than there
# (run SO6). Setup and slew were repaired at global route.
read_db $build_dir/8_eco_slew.odb
define_corners FF
foreach lib [concat [corner_libs FF] $sram_libs] {
  read_liberty -corner FF $lib
}
if {$design eq "bcenc_top"} {
  read_liberty -corner FF [slice_lib FF]
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The inputs' earliest arrival is taken eco_input_margin earlier than the
# constraints give, for this repair alone.
if {$eco_input_margin > 0} {
  set input_ports [get_ports {tile_valid tile_data[*] tile_last tile_tag[*] tile_format block_credit core_rst_n scan_in[*]}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_input_margin}] $input_ports
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# The parasitics come from a session of their own. Extracted in this
# session, they stayed in the database, and the slice's detailed route then
# crashed at 28 GB.
read_spef -corner FF $build_dir/8_eco_before.spef

# Hold repair sees shift paths and the reset bypass too, as in the earlier
# stages.
set test_ports [get_ports {scan_enable scan_in*}]
set test_mode_ports [get_ports -quiet test_mode]
unset_case_analysis $test_ports
if {[llength $test_mode_ports] > 0} {
  unset_case_analysis $test_mode_ports
}
# The top's scan inputs have no arrival under the functional constraints,
# where they are held, so no repair stage saw their hold in shift: on run
# T9 scan_in[33] missed by 30.8 ps at SS and 22.8 ps at FF into an egress
# register's scan input (run SO13). They take the shift constraints'
# earliest arrival here, 0 at the register nearest core_clk's mean.
if {$design eq "bcenc_top"} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
}

# Hold through the slices, as flat timing reads it at the fast corner
# (eco_flat_hold.tcl).
if {$design eq "bcenc_top"} {
  source flow/scripts/eco_flat_hold.tcl
  puts [apply_flat_hold_margins $::env(ECO_FLAT_HOLD) $func_sdc]
}

set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "before: hold %.1f ps at the fast corner" $hold]

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------
# A clean level passes through unchanged, so that the router does not run
# again for nothing.
set clock_drivers {}
set file [open $build_dir/8_eco_clock_drivers.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend clock_drivers $line
  }
}
close $file
puts "clock tree buffers to upsize: [llength $clock_drivers]"

set slew_cells {}
set file [open $build_dir/8_eco_slew_cells.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend slew_cells $line
  }
}
close $file
puts "cells new or resized by slew repair: [llength $slew_cells]"

if {$hold >= $eco_hold_margin && [llength $clock_drivers] == 0 && [llength $slew_cells] == 0} {
  puts "no repair needed"
  write_db $eco_db
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells already placed are locked, so that only new and resized cells move
# when the changes are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $slew_cells {
  dict unset before $name
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $slew_cells} {
    $inst setPlacementStatus LOCKED
  }
}
# The router's layers and reserve are those of the global-route stage.
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock tree buffers
# ----------------------------------------------------------------------------
# A tree buffer whose sinks came near the clock slew limit takes the next
# larger buffer of its flavour, and is legalized with the new cells. Where
# the buffer has sinks more than clock_split_um from it (Manhattan), those
# sinks go instead to a new buffer of the same master at their centre, fed
# from the buffer's own input net, so that their latency stays that of a
# leaf. On run T10 a zone leaf with sinks from 68 um west to 31 um east of
# it gave the far sink 65.1 ps of slew as a BUFx12 and 67.1 ps as a
# BUFx12f, against 60 ps at TT: the wire, not the drive, set the slew
# (run SO14p).
# Distances and the new buffer's place are taken at the sinks' clock pins.
# An SRAM's origin lies far from its clock pin: in release run REL2 the
# slice's level-1 store, its clock pin 20 um from its leaf and its origin
# 63 um away, took a buffer of its own at that origin, and the 42 um wire
# to the pin cost 2.3 ps of hold at FF into its write data (sign-off).
set clock_split_um 60

# Centre of a pin's shapes, in database units
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_nets {}
set split_count 0
foreach name $clock_drivers {
  # The timer prints a slash inside an instance name without its escape.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "no clock tree buffer $name"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "clock tree buffer $name has an unconnected pin"
  }
  lassign [$inst getLocation] x0 y0
  set far {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > $clock_split_um * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set split_name "clock_split_$split_count"
    incr split_count
    set split [odb::dbInst_create $block [$inst getMaster] $split_name]
    $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block "${split_name}_net"]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $in_net
    [$split findITerm Y] connect $split_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split_net
    }
    # The leaf's own net lost sinks that its wire still reaches.
    lappend split_nets $out_net
    puts "$name: [llength $far] sinks beyond $clock_split_um um to $split_name"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+f?)_(.*)$} $master -> size flavour]} {
    error "$name is a $master, not a buffer"
  }
  set larger ""
  foreach candidate [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
    set found [[ord::get_db] findMaster BUFx${candidate}_$flavour]
    if {$found ne "NULL"} {
      set larger $found
      break
    }
  }
  if {$larger eq ""} {
    error "no larger buffer than $master for $name"
  }
  $inst swapMaster $larger
  $inst setPlacementStatus PLACED
  puts "$name: $master to [$larger getName]"
}

# Only the fast corner is loaded, so hold buffers are not kept from setup
# paths here. The slow corner's setup is read again in the final stage.
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_args

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# So are the nets of leaves that gave sinks to a split.
foreach net $split_nets {
  dict set changed_nets [$net getName] $net
}

# Nets at a marker that the detailed router left are routed again too.
set report [open $report_dir/8_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
close $report

dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells new, resized or moved: $changed_cells; nets routed again: [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
if {$eco_route_all} {
  # The slew session before this one made nets of its own, which the
  # incremental route above does not know; at the top every net takes a
  # new route guide, since every signal net is routed again in detail.
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_eco_congestion.rpt
  puts "signal nets routed again: [eco_unroute_signal_nets $block]"
}

# ----------------------------------------------------------------------------
# Fill and route
# ----------------------------------------------------------------------------
set flavoured_fillers {}
foreach flavour {R L SL} {
  foreach cell $filler_cells {
    lappend flavoured_fillers [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $cell]
  }
}
filler_placement $flavoured_fillers
check_placement -verbose

# The top's router takes as many threads as in the route stage.
if {$design eq "bcenc_top"} {
  set_thread_count 14
}
set attempts [eco_detailed_route $block [list -output_drc $report_dir/8_eco_drc.rpt -verbose 1] $build_dir/logs/8_eco_route]
puts "routed in $attempts attempt(s)"
eco_check_routed $block
check_antennas -report_file $report_dir/8_eco_antennas.rpt

# The routed database is kept before the last checks, so that a failed
# check leaves it to be read.
write_db $build_dir/8_eco_unchecked.odb
global_connect
check_supply_pins

write_db $eco_db
