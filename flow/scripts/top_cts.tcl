# ============================================================================
# top_cts.tcl  Clock trunk, zone trees and repair of the top
# ============================================================================

if {$::env(LEVEL) eq "top"} {
  source flow/scripts/top_settings.tcl
} else {
  source flow/scripts/settings.tcl
}
source flow/scripts/backend_settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $scan_db
read_corner_libraries
read_sdc $func_sdc
set_dont_use $dont_use_cells

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off and hung on the
# nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Hardened block clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts the blocks on one macro tree with the clock gates,
# and balances the gated branches against the blocks' insertion delay
# rather than against the free registers (300 ps of skew between them in
# the first top tree). The blocks get a branch of their own from the root
# once the register tree is built.
set block_clock_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm core_clk]
  if {[[$inst getMaster] isBlock] && $iterm ne "NULL"} {
    lappend block_clock_pins $iterm
    $iterm disconnect
  }
}
puts "block clock pins taken off the tree: [llength $block_clock_pins]"

# ----------------------------------------------------------------------------
# Zones of the top
# ----------------------------------------------------------------------------
# Between the blocks, wires run only in the band and in the corridors beside
# the block columns, since a block stops M1 to M6 and M7 runs north-south.
# The top's sinks are split into zones of at most one zone span: sections of
# the band, and sections of each corridor south and north of the band. The
# tree builder grows a tree from each zone root, and a trunk laid by this
# script feeds the zone roots and the blocks afterwards.
set clock_buffer   BUFx12_ASAP7_75t_R
set delay_buffer   BUFx4_ASAP7_75t_R
set zone_span      100.0
set zone_min_sinks 8

proc box_um {box} {
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
               [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc nearest_index {value centres} {
  set best 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    if {abs($value - [lindex $centres $i]) < abs($value - [lindex $centres $best])} {
      set best $i
    }
  }
  return $best
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $mterm] connect $net
}

set zone_roots {}
set small_zones {}
if {[llength $block_clock_pins] > 0} {
  # Corridors and band from the blocks' outlines
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set column_edges {}
  set row_edges {}
  foreach iterm $block_clock_pins {
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    dict set column_edges $x0 $x1
    dict set row_edges $y0 $y1
  }
  set columns [lsort -real [dict keys $column_edges]]
  set corridors [list [expr {($die_x0 + [lindex $columns 0]) / 2.0}]]
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set left_edge [dict get $column_edges [lindex $columns [expr {$i - 1}]]]
    lappend corridors [expr {($left_edge + [lindex $columns $i]) / 2.0}]
  }
  set rows [lsort -real [dict keys $row_edges]]
  set band_bottom 0
  set band_top 0
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set gap_bottom [dict get $row_edges [lindex $rows [expr {$i - 1}]]]
    set gap_top [lindex $rows $i]
    if {$gap_top - $gap_bottom > $band_top - $band_bottom} {
      set band_bottom $gap_bottom
      set band_top $gap_top
    }
  }
  set band_y [expr {($band_bottom + $band_top) / 2.0}]
  puts [format "corridors at x %s um, band from %.1f to %.1f um" \
    [join [lmap x $corridors {format %.1f $x}] ", "] $band_bottom $band_top]

  # Clock gates at full drive. The ICGx1 from synthesis gave its gated
  # tree's first buffer up to 230 ps of slew at the slow corner, where the
  # buffer sits at the centre of the gate's registers.
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "clock gates sized up: $gates"

  # Sinks by section: the band in equal sections, each corridor side in
  # steps of one zone span away from the band. The sinks of a unit within
  # half a span of its centre, and on the same side of the band's edge,
  # go to the section of that centre.
  # Cut between two zones, a merge node's scan and data paths paid the
  # derates on two whole branches (-62 ps of hold within one node).
  set root_net [[$block findBTerm core_clk] getNet]
  set units {}
  set band_x0 ""
  set band_x1 ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [box_um [$iterm getBBox]] x y
    dict lappend units [lindex [split [[$iterm getInst] getName] /] 0] [list $iterm $x $y]
    if {$y >= $band_bottom && $y <= $band_top} {
      set band_x0 [expr {$band_x0 eq "" ? $x : min($band_x0, $x)}]
      set band_x1 [expr {$band_x1 eq "" ? $x : max($band_x1, $x)}]
    }
  }
  set band_sections [expr {max(1, int(ceil(($band_x1 - $band_x0) / $zone_span)))}]
  set band_step [expr {($band_x1 - $band_x0) / $band_sections + 1e-3}]
  proc section_of {x y} {
    global band_bottom band_top band_x0 band_step band_sections corridors zone_span
    if {$y >= $band_bottom && $y <= $band_top} {
      return [list band [expr {min($band_sections - 1, max(0, int(($x - $band_x0) / $band_step)))}]]
    } elseif {$y < $band_bottom} {
      return [list south [nearest_index $x $corridors] [expr {int(($band_bottom - $y) / $zone_span)}]]
    }
    return [list north [nearest_index $x $corridors] [expr {int(($y - $band_top) / $zone_span)}]]
  }
  set sections {}
  dict for {unit members} $units {
    set xs [lmap sink $members {lindex $sink 1}]
    set ys [lmap sink $members {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $members]}]
    set home [section_of $x $y]
    foreach sink $members {
      lassign $sink iterm sink_x sink_y
      set own [section_of $sink_x $sink_y]
      if {[lindex $own 0] eq [lindex $home 0] &&
          max(abs($sink_x - $x), abs($sink_y - $y)) <= $zone_span / 2} {
        set own $home
      }
      dict lappend sections $own $sink
    }
  }

  # A section too small for a tree of its own joins the next section
  # towards the band if both fit in one zone span. What is left gets a
  # driver of its own on the corridor line, since a tree reaching out of
  # the band for a lone register gave that register 70 ps of clock slew.
  foreach key [lsort -decreasing -index 2 -integer [lmap k [dict keys $sections] {
      if {[lindex $k 0] eq "band"} continue; set k}]] {
    set members [dict get $sections $key]
    lassign $key side corridor step
    set target [list $side $corridor [expr {$step - 1}]]
    if {[llength $members] >= $zone_min_sinks || ![dict exists $sections $target]} continue
    set ys [lmap sink [concat $members [dict get $sections $target]] {lindex $sink 2}]
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $zone_span} continue
    dict lappend sections $target {*}$members
    dict unset sections $key
  }

  # Zone roots at their sinks' centre, held to the corridor outside the band
  dict for {key members} $sections {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $members {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set small [expr {[llength $members] < $zone_min_sinks}]
    if {[lindex $key 0] ne "band" && !$small} {
      set x [lindex $corridors [lindex $key 1]]
    }
    set zone [join $key _]
    set root [place_buffer clock_zone_$zone [expr {$small ? $delay_buffer : $clock_buffer}] $x $y]
    set zone_net [new_clock_net clock_zone_${zone}_net]
    foreach sink $members {
      move_pin [lindex $sink 0] $zone_net
    }
    [$root findITerm Y] connect $zone_net
    [$root findITerm A] connect $root_net
    if {$small} {
      lappend small_zones [list $root $key $x $y]
    } else {
      lappend zone_roots [list $root $key $x $y]
    }
    puts [format "zone %-12s %5d sinks, root at %.1f %.1f um%s" $zone [llength $members] $x $y \
      [expr {$small ? ", own driver" : ""}]]
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# With two corners loaded, the tree builder finds no layout master for the
# dummy loads that it picks (CTS-0118), so it places none.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R $clock_buffer] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  {*}$cts_extra_args

# ----------------------------------------------------------------------------
# Trunk of the top
# ----------------------------------------------------------------------------
# The tree builder also buffers the net from the clock port to the zone
# roots, across the blocks. That part is taken out again, and the trunk is
# laid by hand: one line along the band and one along each corridor, north
# and south of it, with a buffer at least every trunk segment. Every zone
# root, small zone and block driver joins the line net that passes it.
# A BUFx12 driving 90 um of M5 wire and the next buffer gives about 45 ps
# of slew at the slow corner (Elmore estimate with the platform's clock RC),
# but the routed trunk came nearer the 60 ps limit at the typical corner,
# so a buffer stands at least every 75 um.
set trunk_segment 75.0

proc remove_feed {root_net roots} {
  set doomed {}
  foreach root $roots {
    set net [[$root findITerm A] getNet]
    while {$net ne "NULL" && [$net getName] ne [$root_net getName]} {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} break
      dict set doomed [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
    }
    [$root findITerm A] disconnect
  }
  dict for {name inst} $doomed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
  return [dict size $doomed]
}

# Buffers along one axis-parallel line, spaced evenly at most one trunk
# segment apart; each tap {position iterm} joins the net of the last
# buffer before it. Returns the line's nets. Without a feed, the first
# buffer's input is left for the caller.
proc lay_line {name feed x0 y0 x1 y1 taps} {
  global clock_buffer trunk_segment
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set step [expr {$length / $count}]
  set dx [expr {$length > 0 ? ($x1 - $x0) / $length : 0}]
  set dy [expr {$length > 0 ? ($y1 - $y0) / $length : 0}]
  set nets {}
  set net $feed
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + $dx * $step * $index}]
    set y [expr {$y0 + $dy * $step * $index}]
    set buffer [place_buffer ${name}_$index $clock_buffer $x $y]
    if {$net ne ""} {
      [$buffer findITerm A] connect $net
    }
    set net [new_clock_net ${name}_${index}_net]
    [$buffer findITerm Y] connect $net
    lappend nets $net
  }
  foreach tap $taps {
    lassign $tap position iterm
    set index [expr {$step > 0 ? min($count - 1, max(0, int($position / $step))) : 0}]
    $iterm connect [lindex $nets $index]
  }
  return $nets
}

set trunk_nets {}
set block_drivers {}
if {[llength $block_clock_pins] > 0} {
  set removed [remove_feed $root_net [lmap zone [concat $zone_roots $small_zones] {lindex $zone 0}]]
  puts "tree builder's feed of the zone roots removed: $removed buffers"

  # Block drivers at the blocks' clock pins
  set index 0
  set corridor_taps {}
  foreach iterm $block_clock_pins {
    lassign [box_um [$iterm getBBox]] x y
    set driver [place_buffer block_clock_driver_$index $clock_buffer $x $y]
    set driven [new_clock_net block_clock_driver_${index}_net]
    $iterm connect $driven
    [$driver findITerm Y] connect $driven
    lappend block_drivers $driver
    lappend corridor_taps [list [nearest_index $x $corridors] $y [$driver findITerm A]]
    incr index
  }

  # Zone roots and small zones on their lines. The band's zones hang on a
  # feed line of their own beside the band line, so that the delay they
  # all need to meet the blocks can sit once at its start, on the part of
  # the tree that their registers share.
  set band_taps {}
  set feed_taps {}
  foreach zone [concat $zone_roots $small_zones] {
    lassign $zone root key x y
    if {[lindex $key 0] eq "band"} {
      lappend feed_taps [list $x [$root findITerm A]]
    } else {
      lappend corridor_taps [list [nearest_index $x $corridors] $y [$root findITerm A]]
    }
  }

  # Corridor lines start at the band line, south and north of it
  set index 0
  foreach x $corridors {
    foreach side {south north} {
      set taps {}
      set end $band_y
      foreach tap $corridor_taps {
        lassign $tap corridor y iterm
        if {$corridor != $index || ($side eq "south") != ($y < $band_y)} continue
        lappend taps [list [expr {abs($y - $band_y)}] $iterm]
        set end [expr {$side eq "south" ? min($end, $y) : max($end, $y)}]
      }
      if {![llength $taps]} continue
      set nets [lay_line clock_${side}_$index "" $x $band_y $x $end $taps]
      lappend trunk_nets {*}$nets
      lappend band_taps [list $x [[[ord::get_db_block] findInst clock_${side}_${index}_0] findITerm A]]
    }
    incr index
  }

  # Band line and feed line from the clock port to their last taps
  lassign [box_um [[$block findBTerm core_clk] getBBox]] port_x port_y
  lassign [box_um [$block getCoreArea]] core_x0
  set start_x [expr {max($port_x, $core_x0)}]
  set feed_x $start_x
  set taps {}
  foreach tap $feed_taps {
    lassign $tap x iterm
    set feed_x [expr {max($feed_x, $x)}]
    lappend taps [list [expr {$x - $start_x}] $iterm]
  }
  lappend trunk_nets {*}[lay_line clock_feed "" $start_x $band_y $feed_x $band_y $taps]
  set feed_input [[$block findInst clock_feed_0] findITerm A]
  set end_x $start_x
  set taps [list [list 0 $feed_input]]
  foreach tap $band_taps {
    lassign $tap x iterm
    set end_x [expr {max($end_x, $x)}]
    lappend taps [list [expr {$x - $start_x}] $iterm]
  }
  lappend trunk_nets {*}[lay_line clock_band $root_net $start_x $band_y $end_x $band_y $taps]
  puts [format "trunk: %d nets, band line from %.1f to %.1f um, feed line to %.1f um, at y %.1f um" \
    [llength $trunk_nets] $start_x $end_x $feed_x $band_y]

  # Double spacing on the trunk. Double width would make the long lines to
  # the blocks faster after extraction than the estimate that balanced
  # them against the zones.
  create_ndr -name clock_trunk_ndr -spacing {M2:M7 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_ndr -net [$net getName]
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Clock gates count as sequential cells but sit early on the tree, so only
# flops mark a leaf.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] &&
                ![string match ICG* [$master getName]]}]
}

# Leaf nets below a clock net: nets driven by tree buffers that reach
# register clock pins directly.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        set is_leaf 1
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

foreach entry $sram_clocks {
  lassign $entry inst net
  set leaves [leaf_nets $net]
  if {[llength $leaves] == 0} {
    error "no register leaf below [$net getName] for [$inst getName]"
  }
  lassign [$inst getLocation] sram_x sram_y
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [leaf_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "[$inst getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ----------------------------------------------------------------------------
# Port clock gates on shallow branches
# ----------------------------------------------------------------------------
# The port clock gates take their enables straight from ingress_valid and
# egress_ready, whose budgets shrink to 490 and 450 ps of external delay in
# the late change. The tree builder gave each gate a branch three buffers
# deep (146 and 153 registers), so that each gate's clock came 250 to
# 280 ps ahead of its registers and its enable missed by 73 and 158 ps at
# those budgets on the routed top (run LB1). Each gate's branch is laid
# again one buffer deep, a buffer for each group of nearby registers, and
# the balance below then delays the gate itself to its registers' target,
# which brings the gate's clock later by what the branch no longer takes.
# With 16 registers a leaf, ten leaf buffers gave the gate's output 86 ps of
# slew at the slow corner (placement estimate); 24 a leaf takes seven.
#
# The registers are split in two across the longer side of their outline,
# and each half again, until a group holds no more than port_gate_group
# and spans no more than port_gate_span in width plus height. Cutting them
# into equal runs along one axis (run T8) gave the dealer's first leaf 21
# registers spread across the short side as well, whose clock pins read
# 103.6 ps of slew at the typical corner at sign-off (run SO12) against
# 71 ps in this stage. Halving by count alone still left one dealer group
# 142.7 um across (trial on the scan database of T8), since a few of the
# dealer's port registers sit away from the rest.
set port_gates       {u_ingress_dealer/u_port_gate/u_icg u_egress_output/u_port_gate/u_icg}
set port_gate_group  24
set port_gate_span   60.0

# Groups of {iterm x y} points, split across the longer side of each
# group's outline until none holds more than limit points or spans more
# than span um in width plus height.
proc bisect_points {points limit span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [bisect_points [lrange $points 0 [expr {$half - 1}]] $limit $span] \
                 [bisect_points [lrange $points $half end] $limit $span]]
}

# Sink pins and tree buffers below a net
proc branch_below {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        branch_below $out sinks buffers
      }
    } else {
      lappend sinks $iterm
    }
  }
}

foreach name $port_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no port clock gate $name"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  branch_below $gated sinks buffers
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
  set points [lmap iterm $sinks {
    lassign [box_um [$iterm getBBox]] x y
    list $iterm $x $y
  }]
  set member_groups [bisect_points $points $port_gate_group $port_gate_span]
  set groups [llength $member_groups]
  set gate_name [string map {/ _ . _} $name]
  set widest 0.0
  for {set index 0} {$index < $groups} {incr index} {
    set members [lindex $member_groups $index]
    set xs [lmap point $members {lindex $point 1}]
    set ys [lmap point $members {lindex $point 2}]
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $members {lindex $point 2}]] / [llength $members]}]
    set buffer [place_buffer port_gate_leaf_${gate_name}_$index $clock_buffer $x $y]
    set net [new_clock_net port_gate_leaf_${gate_name}_${index}_net]
    foreach point $members {
      move_pin [lindex $point 0] $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $gated
  }
  puts [format "%s: %d registers on %d leaf buffers, %d tree buffers removed, largest group %.1f um wide and high" \
    $name [llength $sinks] $groups [llength $buffers] $widest]
}
detailed_placement

# ----------------------------------------------------------------------------
# Balance of zones and hardened blocks
# ----------------------------------------------------------------------------
# Puts a new buffer in front of one input pin, at that pin's cell, which
# delays that cell alone by one buffer.
proc delay_pin {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set load_inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  $iterm disconnect
  [$load_inst findITerm $mterm] connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $inst setLocation {*}[$load_inst getLocation]
  $inst setPlacementStatus PLACED
}

# A little more than the delay of one BUFx4 with one load at the slow
# corner, as read in the top's clock tree (31 to 36 ps), so that a round
# falls short rather than over; the loops below measure again after each
# round.
set delay_step 36e-12

# Mean latency of a clock at one corner, over the registers or over pins
proc mean_arrival {clock corner {pins {}}} {
  set sum 0.0
  set count 0
  if {[llength $pins] == 0} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
      error "no register of $clock found"
    }
    dict for {pin corners} [dict get $all $clock] {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  } else {
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set sum [expr {$sum + [dict get $times $clock $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The clock of the block's own registers at one corner, midway between
# the shortest and the longest clock tree path of its view. Its port
# registers sit near that middle, and the middle keeps the block's
# launch ahead of the top's capture at the fast corner, where the longest
# path did not (hold repair at global route never finished).
proc block_clock_offset {corner} {
  set view [open [slice_lib $corner]]
  set text [read $view]
  close $view
  foreach bound {min max} {
    if {![regexp "${bound}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> delay($bound)]} {
      error "no ${bound}_clock_tree_path in [slice_lib $corner]"
    }
  }
  return [expr {($delay(min) + $delay(max)) / 2 * 1e-12}]
}

# The zone root above a register: its clock net's drivers are followed up
# through tree buffers and clock gates.
proc zone_of {inst zone_of_net} {
  upvar $zone_of_net cache
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set zone [dict get $cache $name]
      break
    }
    lappend visited $name
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      set zone ""
      break
    }
    if {[string match clock_zone_* [$driver getName]]} {
      set zone [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      set zone ""
      break
    }
    set net [$input getNet]
  }
  foreach name $visited {
    dict set cache $name $zone
  }
  return $zone
}

# Mean latency at one corner of each zone's registers, by zone root
proc zone_means {corner} {
  set sums {}
  set cache {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all core_clk]} {
    error "no register of core_clk found"
  }
  dict for {pin corners} [dict get $all core_clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set zone [zone_of $inst cache]
    if {$zone eq ""} continue
    dict lappend sums $zone [dict get $corners $corner]
  }
  set means {}
  dict for {zone values} $sums {
    dict set means $zone [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The input of a register's own branch: the nearest clock gate above it,
# or else the leaf buffer that drives it.
proc branch_input {inst cache_name} {
  upvar $cache_name cache
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  set visited {}
  set input ""
  while {$net ne "NULL"} {
    if {[dict exists $cache [$net getName]]} {
      set input [dict get $cache [$net getName]]
      break
    }
    lappend visited [$net getName]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [string match clock_zone_* [$driver getName]]} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set input [$driver findITerm CLK]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$input eq ""} {
    set driver [$leaf getFirstDriverInst]
    set input [$driver findITerm A]
    set visited [list [$leaf getName]]
  }
  foreach name $visited {
    dict set cache $name $input
  }
  return $input
}

# Mean latency at one corner of the core_clk registers of each branch
proc branch_means {corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set cache {}
  set sums {}
  set inputs {}
  dict for {pin corners} [dict get $all core_clk] {
    set input [branch_input [[sta::sta_to_db_pin $pin] getInst] cache]
    set name "[[$input getInst] getName]/[[$input getMTerm] getName]"
    dict set inputs $name $input
    dict lappend sums $name [dict get $corners $corner]
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [list [dict get $inputs $name] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
}

if {[llength $block_clock_pins] > 0} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Every zone and block must meet the latest of them: the target is read
  # once, since delay buffers overshoot once legalised. Each early zone or
  # block takes buffers in front of its root by the slow corner's step, and
  # later rounds add what is still missing.
  set offset_slow [block_clock_offset SS]
  set offset_fast [block_clock_offset FF]
  set tolerance 15e-12
  set delays 0
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    set arrivals {}
    set fast {}
    dict for {zone mean} [zone_means SS] {
      dict set arrivals [$block findInst $zone] $mean
    }
    dict for {zone mean} [zone_means FF] {
      dict set fast [$block findInst $zone] $mean
    }
    foreach driver $block_drivers iterm $block_clock_pins {
      set pin [get_pins "[[$iterm getInst] getName]/core_clk"]
      dict set arrivals $driver [expr {[mean_arrival core_clk SS [list $pin]] + $offset_slow}]
      dict set fast $driver [expr {[mean_arrival core_clk FF [list $pin]] + $offset_fast}]
    }
    set values [dict values $arrivals]
    set fast_values [dict values $fast]
    puts [format "round %d: mean clock of zones and blocks %.1f to %.1f ps (fast corner %.1f to %.1f ps)" $round \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$fast_values] * 1e12}] [expr {[tcl::mathfunc::max {*}$fast_values] * 1e12}]]
    if {$target eq ""} {
      dict for {root arrival} $arrivals {
        puts [format "  %-28s %7.1f ps, fast corner %7.1f ps" [$root getName] [expr {$arrival * 1e12}] \
          [expr {[dict get $fast $root] * 1e12}]]
      }
      set target [tcl::mathfunc::max {*}$values]
      puts [format "target clock at the zones' registers and inside the blocks %.1f ps" [expr {$target * 1e12}]]
    }
    set changed 0
    set fed [lmap zone $zone_roots {
      if {[lindex $zone 1 0] ne "band"} continue
      lindex $zone 0
    }]
    set common [tcl::mathfunc::min {*}[lmap root $fed {expr {$target - [dict get $arrivals $root]}}]]
    if {$common > $delay_step + $tolerance} {
      for {set step 0} {$step < int($common / $delay_step)} {incr step} {
        delay_pin $feed_input $delay_buffer clock_balance_delay_$delays
        incr delays
      }
      foreach root $fed {
        dict unset arrivals $root
      }
      set changed 1
    }
    dict for {root arrival} $arrivals {
      if {$target - $arrival > $tolerance} {
        set count [expr {max(1, int(($target - $arrival) / $delay_step))}]
        for {set step 0} {$step < $count} {incr step} {
          delay_pin [$root findITerm A] $delay_buffer clock_balance_delay_$delays
          incr delays
        }
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {root arrival} $arrivals {
    puts [format "  %-28s %7.1f ps, fast corner %7.1f ps" [$root getName] [expr {$arrival * 1e12}] \
      [expr {[dict get $fast $root] * 1e12}]]
  }
  puts "zones and blocks balanced with $delays delay buffers"

  # Each clock gate's registers, and each leaf of free registers, are then
  # brought to the same target, since the zones' means hid 30 to 60 ps
  # between the gated and the free registers of one zone.
  set tolerance 10e-12
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set early 0
    dict for {name entry} [branch_means SS] {
      lassign $entry iterm mean
      if {$target - $mean > $tolerance} {
        set count [expr {max(1, int(($target - $mean) / $delay_step))}]
        for {set step 0} {$step < $count} {incr step} {
          delay_pin $iterm $delay_buffer clock_balance_delay_$delays
          incr delays
        }
        incr early
        set changed 1
      }
    }
    puts "branch round $round: $early branches delayed"
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "zones, branches and blocks balanced with $delays delay buffers"
}

# ----------------------------------------------------------------------------
# Propagated clock and timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree exists, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The scan controls are released so that shift paths get hold repair too.
# The reset bypass stays off for setup repair, since with it on, the reset
# ports reach the outputs through the bypass mux and their 943 ps bound
# meets the output budgets (-360 ps at ctrl_rst_n to axi_wready).
unset_case_analysis [get_ports {scan_enable scan_in*}]
set test_mode_ports [get_ports -quiet test_mode]

# ----------------------------------------------------------------------------
# Second clock balanced to the first
# ----------------------------------------------------------------------------
# ctrl_clk has a tree of its own, far smaller than that of core_clk, and its
# registers exchange data with core_clk registers. Buffers at its root delay
# it until its mean arrival at the slow corner lies clock_lead ahead of the
# mean of the core_clk registers that it exchanges data with.
#
# The trees share no path, so a hold check between them takes the full
# derate on both latencies. Balanced to the mean of all core_clk registers
# (run T8), the control registers' clock came 60 ps after that of the
# event counters at sign-off, and 115 read-data bits from the counters
# missed hold by up to 27.5 ps (SO12). Probes of the slow corner on T8 read
# the mean latency of the event counters at 1,013.6 ps in this stage and
# 899.3 ps at sign-off, and that of the ctrl_clk registers at 985.7 and
# 959.1 ps: core_clk's tree has long wires, whose delay these placement
# estimates overstate, while ctrl_clk's delay is mostly its root buffers.
# The two means therefore draw 88 ps apart from here to sign-off, which
# clock_lead gives back.
set clock_lead 88e-12

# Names of the registers of clock other whose D pins are reached from the
# registers of clock, or which reach theirs, with the scan path held off.
proc clock_partners {clock other} {
  set others [dict create]
  foreach inst [all_registers -clock $other -cells] {
    dict set others [get_full_name $inst] 1
  }
  set own [all_registers -clock $clock -cells]
  set d_pins {}
  foreach pin [get_pins -of_objects $own -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend d_pins $pin
    }
  }
  set q_pins [get_pins -of_objects $own -filter "direction == output"]
  set names {}
  foreach pin [get_fanin -to $d_pins -startpoints_only -flat] {
    lappend names [get_full_name $pin]
  }
  foreach pin [get_fanout -from $q_pins -endpoints_only -flat] {
    if {[string match */D [get_full_name $pin]]} {
      lappend names [get_full_name $pin]
    }
  }
  set partners [dict create]
  foreach name $names {
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $others $inst]} {
      dict set partners $inst 1
    }
  }
  return [dict keys $partners]
}

# Mean latency at the slow corner of the named registers of a clock, or of
# all its registers when names is empty.
proc slow_mean_latency {clock names} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "no register of $clock found"
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $all $clock] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[llength $names] > 0 && ![dict exists $wanted $inst]} continue
    set sum [expr {$sum + [dict get $corners SS]}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock to measure"
  }
  return [expr {$sum / $count}]
}

proc delay_root {clock_port buffer_master index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  set root [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${clock_port}_delay_$index"]
  set net [odb::dbNet_create $block "${clock_port}_delayed_$index"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    set other_inst [$iterm getInst]
    set other_mterm [[$iterm getMTerm] getName]
    $iterm disconnect
    [$other_inst findITerm $other_mterm] connect $net
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set_placement_padding -global -left 1 -right 1
if {[llength $balanced_clocks] > 0} {
  lassign $balanced_clocks late_clock early_clock
  set_case_analysis 0 [get_ports {scan_enable scan_in*}]
  set partners [clock_partners $early_clock $late_clock]
  unset_case_analysis [get_ports {scan_enable scan_in*}]
  if {[llength $partners] == 0} {
    error "no $late_clock register exchanges data with $early_clock"
  }
  puts "$late_clock registers that exchange data with $early_clock: [llength $partners]"
  set tolerance 15e-12
  set index 0
  for {set round 0} {$round < 12} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set difference [expr {[slow_mean_latency $late_clock $partners] - [slow_mean_latency $early_clock {}]}]
    puts [format "mean latency at SS of the %s partners less %s: %.1f ps" $late_clock $early_clock [expr {$difference * 1e12}]]
    if {$difference < $clock_lead + $tolerance} {
      break
    }
    # A round adds what the slow step gives, falling short rather than
    # over, and the next round measures again.
    set count [expr {max(1, int(($difference - $clock_lead) / $delay_step))}]
    for {set step 0} {$step < $count} {incr step} {
      delay_root $early_clock BUFx4_ASAP7_75t_R $index
      incr index
    }
  }
}
detailed_placement
estimate_parasitics -placement

report_clock_skew > $report_dir/6_cts_skew.rpt
report_clock_latency > $report_dir/6_cts_latency.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $report_dir/6_cts_before_repair.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report_dir/6_cts_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 5 -repair_tns 100
if {[llength $test_mode_ports] > 0} {
  unset_case_analysis $test_mode_ports
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
if {[llength $test_mode_ports] > 0} {
  set_case_analysis 0 $test_mode_ports
}
if {[llength $hold_repair_args] > 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
set timing_report $report_dir/6_cts_timing.rpt
tee -quiet -file $timing_report {report_design_area}
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

write_db $cts_db
