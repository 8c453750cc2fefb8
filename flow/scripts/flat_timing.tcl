# ============================================================================
# flat_timing.tcl  Flat timing of the top with its slice netlists
# ============================================================================

source flow/scripts/settings.tcl

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set sdc_file      $::env(FLAT_SDC)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set spef_optional [expr {[info exists ::env(FLAT_SPEF_OPTIONAL)] && $::env(FLAT_SPEF_OPTIONAL) eq "1"}]
set run           flat_${mode}_$corner

set failures {}
proc fail {message} {
  puts "FLAT-FAIL $message"
  lappend ::failures $message
}
proc stop {message} {
  puts "FLAT-FAIL $message"
  exit 1
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
set missing {}
foreach file [list $sdc_file $top_netlist $slice_netlist] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach file [list $top_spef $slice_spef] {
  if {![file exists $file] && !$spef_optional} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing file: [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# A few platform cells carry timing groups on output ports, each a warning
suppress_msg 1212

foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}

# No slice Liberty view is loaded, so the module of the slice netlist
# defines every slice instance.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design bcenc_top
puts "linked [elapsed]"

# ----------------------------------------------------------------------------
# Link check
# ----------------------------------------------------------------------------

# Physical cells such as tap cells have no timing view and are linked as
# empty black boxes. A cell without a view that has ports would leave its
# paths untimed, so it fails the link.
set empty_masters {}
set unbound_masters {}
set library [sta::find_library verilog]
foreach cell [$library find_cells_matching * 0 0] {
  if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} {
    continue
  }
  set ports [$cell port_iterator]
  set port_count 0
  while {[$ports has_next]} {
    $ports next
    incr port_count
  }
  $ports finish
  if {$port_count} {
    lappend unbound_masters [$cell name]
  } else {
    lappend empty_masters [$cell name]
  }
}

set slices [get_cells -quiet -filter "ref_name == bcenc_slice" *]
set flat_slices 0
foreach slice $slices {
  if {[get_property $slice is_hierarchical]} {
    incr flat_slices
  }
}

puts [format "%-28s %d" "leaf instances" [sta::network_leaf_instance_count]]
puts [format "%-28s %d" "nets" [sta::network_net_count]]
puts [format "%-28s %d" "slice instances" [llength $slices]]
puts [format "%-28s %s" "masters without timing" [join $empty_masters " "]]

if {[llength $unbound_masters]} {
  stop "netlist does not link: no timing view for [join $unbound_masters {, }]"
}
if {[llength $slices] == 0 || $flat_slices != [llength $slices]} {
  stop "netlist does not link: $flat_slices of [llength $slices] slice instances bound to the slice netlist"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each copy of the slice takes the one slice SPEF under its own instance.
if {[file exists $top_spef]} {
  read_spef $top_spef
}
if {[file exists $slice_spef]} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
puts "parasitics read [elapsed]"

# Drivers without a load (unused input ports) have nothing to annotate
# and are counted apart. One loaded driver in 10,000 nets is allowed, far
# below the eighth of all nets that one slice copy without its SPEF leaves.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A name that is not found counts as loaded.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

set unloaded {}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  if {[has_load $name]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
set allowed [expr {[sta::network_net_count] / 10000}]

puts [format "%-28s %d" "drivers without a load" [llength $unloaded]]
puts [format "%-28s %d" "drivers without parasitics" [llength $unannotated]]
puts [format "%-28s %d" "allowed" $allowed]
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
if {[llength $unannotated] > $allowed} {
  if {$spef_optional} {
    puts "SPEF optional: [llength $unannotated] drivers without parasitics"
  } else {
    fail "[llength $unannotated] drivers without parasitics, over $allowed"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the tree built, the SDC measures its port budgets from the mean
# register clock arrival of the flat design.
set clock_tree_built 1
read_sdc $sdc_file

# The SRAM views are characterized at the typical corner only, so their
# instances take 10% instead of 5%.
foreach sram $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram/$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells $sram/$sram]
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every register behind a gate untimed in shift mode. The
# constant is moved from the port to the scan flops' own SE pins, so the
# gates stay transparent to the clock and every flop still shifts.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC has already asked for arrivals, and the timer keeps each net's
# reduced model from then on, so the port loads of the SDC reach the top's
# nets only when its SPEF is read again.
if {[file exists $top_spef]} {
  read_spef $top_spef
}
puts "constrained [elapsed]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no $check paths"
    continue
  }
  set worst_ps [format %.1f [expr {$worst * 1e12}]]
  set total_ps [format %.1f [expr {$total * 1e12}]]
  puts "FIGURE ${run}_${check}_wns $worst_ps"
  puts "FIGURE ${run}_${check}_tns $total_ps"
  if {$worst < 0} {
    fail "$check slack $worst_ps ps, total $total_ps ps"
  }
}

foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock -fields {slew capacitance fanout} -digits 1
}
puts "timed [elapsed]"

# For the top's repair stage: each endpoint outside the slices whose
# worst hold path starts inside one and has under FLAT_HOLD_BELOW ps of
# slack, with that slack, in a file that ends with a count line, so that a
# list cut short is seen. The top reads its other paths as this run does.
if {[info exists ::env(FLAT_HOLD_OUT)]} {
  set below $::env(FLAT_HOLD_BELOW)
  set prefixes {}
  foreach slice $slices {
    lappend prefixes "[get_full_name $slice]/"
  }
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $below]
  set listed 0
  set file [open $::env(FLAT_HOLD_OUT).new w]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from_slice 0
    set in_slice 0
    foreach prefix $prefixes {
      if {[string first $prefix $start] == 0} {
        set from_slice 1
      }
      if {[string first $prefix $end] == 0} {
        set in_slice 1
      }
    }
    if {!$from_slice || $in_slice} continue
    puts $file [format "%s %.2f" $end [get_property $path slack]]
    incr listed
  }
  puts $file "endpoints $listed"
  close $file
  file rename -force $::env(FLAT_HOLD_OUT).new $::env(FLAT_HOLD_OUT)
  puts "hold list: $listed of [llength $paths] endpoints under $below ps start in a slice and end outside [elapsed]"
}

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

# Each pin's latency is the mean of its early and late arrival, so the
# derates do not widen the skew. SRAM clock pins count as register pins.
# A pin that no rising clock edge reaches reads INF early and -INF late,
# and its register is left untimed.
set latencies {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early > $late} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend latencies [get_name $clock] [expr {($early + $late) / 2}]
  }
}

puts [format "%-28s %d" "unclocked register pins" [llength $unclocked]]
foreach name [lrange $unclocked 0 9] {
  puts "  $name"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a rising clock edge"
}

set worst_skew 0
puts [format "%-12s %8s %10s %10s %10s" clock pins min_ps max_ps skew_ps]
dict for {clock values} $latencies {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  puts [format "%-12s %8d %10.1f %10.1f %10.1f" $clock [llength $values] $low $high $skew]
}
puts "FIGURE ${run}_skew [format %.1f $worst_skew]"
puts "measured [elapsed]"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "FLAT $run FAIL ([llength $failures])"
  exit 1
}
puts "FLAT $run PASS"
