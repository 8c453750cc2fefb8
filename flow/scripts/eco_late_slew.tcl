# ============================================================================
# eco_late_slew.tcl  Slew and capacitance of the routed late change
# ============================================================================
# The late change routes every signal net again (eco_late_change.tcl), so
# a net outside its repair scope can come out longer or on other layers
# than in the base, whose repair stage met the limits on its own routes.
# This stage times the routed late change on its extracted parasitics.
# Where a pin is over its slew or capacitance limit and a buffer or an
# inverter drives its net, the driver takes the first faster threshold
# flavour (LVT, then SLVT) that leaves no pin of the net over a limit and
# brings each pin that was over its slew limit within that limit less a
# margin. Only Liberty's and the SDC's limits count: a pin without one, such
# as an output port or a slice's input, is not judged on its slew. A flavour keeps the cell's footprint and pins, as in
# the base's flavour stage (eco_vt.tcl), so every wire stays and no route
# runs; the layout is extracted again. A pin that no flavour brings within
# its limit, or whose net no buffer or inverter drives, is listed and
# left. With no pin over a limit the database and parasitics pass through
# unchanged.
#
# Inputs and outputs may be named by ECO_SLEW_DB, ECO_SLEW_SPEF,
# ECO_SLEW_SDC and ECO_SLEW_OUT (a folder), and LEVEL=slice takes the
# slice's settings, so that the stage can be run on another routed level
# (its self-test runs on the slice).

if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "slice"} {
  source flow/scripts/settings.tcl
} else {
  source flow/scripts/top_settings.tcl
}
source flow/scripts/backend_settings.tcl

set thread_count 4
if {[info exists ::env(ECO_THREADS)]} {
  set thread_count $::env(ECO_THREADS)
}
set_thread_count $thread_count

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set in_db    [setting ECO_SLEW_DB   build/bcenc_top_eco/routed.odb]
set in_spef  [setting ECO_SLEW_SPEF build/bcenc_top_eco/routed_SS.spef]
set sdc      [setting ECO_SLEW_SDC  flow/constraints/bcenc_top_eco.func.sdc]
set out_dir  [setting ECO_SLEW_OUT  build/bcenc_top_eco]
set report_file $out_dir/reports/eco_slew.rpt
file mkdir $out_dir/reports $out_dir/logs
set inputs [list $in_db $in_spef $sdc]
if {$design eq "bcenc_top"} {
  lappend inputs $slice_lef [slice_lib SS] [slice_lib FF]
}
foreach path $inputs {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# Margin kept below the slew limit by a new flavour, for the difference
# between this session's timing and sign-off's
set limit_margin 0.10

set summary {}
proc note {line} {
  global summary
  puts $line
  lappend summary $line
}

# ----------------------------------------------------------------------------
# Routed late change with its parasitics
# ----------------------------------------------------------------------------
read_db $in_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner {SS FF} {
  read_spef -corner $corner $in_spef
}
source $platform_dir/setRC.tcl

# Sign-off checks the limits in both modes. The test controls are left
# free, so that the scan paths of the shift mode are timed here as well.
unset_case_analysis [get_ports {scan_enable scan_in*}]
if {[llength [get_ports -quiet test_mode]] > 0} {
  unset_case_analysis [get_ports test_mode]
}

set block [ord::get_db_block]

proc timing_summary {label} {
  set slow [sta::find_scene SS]
  set fast [sta::find_scene FF]
  note [format "%-24s setup SS %7.1f ps   hold FF %7.1f ps, SS %7.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
}

# Pins over a limit, read from the check's report: a list of pin, limit,
# value. kind is max_slew or max_capacitance.
proc violators {kind} {
  set text ""
  tee -quiet -variable text [list report_check_types -$kind -violators -digits 4]
  set found {}
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      if {![dict exists $seen $pin]} {
        dict set seen $pin 1
        lappend found [list $pin $limit $value]
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line of the $kind report: $line"
    }
  }
  set count [expr {$kind eq "max_slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count]}]
  if {$count != [llength $found]} {
    error "the $kind report lists [llength $found] pins, the timer counts $count"
  }
  return $found
}

proc report_violators {label} {
  set slew [violators max_slew]
  set cap  [violators max_capacitance]
  note "$label: [llength $slew] pins over the slew limit, [llength $cap] over the capacitance limit"
  foreach item [concat $slew $cap] {
    lassign $item pin limit value
    note [format "  %-48s %s (at most %s)" $pin $value $limit]
  }
  return [concat $slew $cap]
}

timing_summary "as routed"
set start_violators [report_violators "as routed"]

# ----------------------------------------------------------------------------
# Drivers to resize
# ----------------------------------------------------------------------------
# Clock nets belong to the tree, which the late change keeps.
proc is_clock_net {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc pin_object {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $pin_name]
  }
  if {[llength $pin] != 1} {
    error "no single pin or port named $pin_name"
  }
  return $pin
}

proc net_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 1} {
    return [get_nets -of_objects $pin]
  }
  set port [pin_object $pin_name]
  return [get_nets [get_full_name $port]]
}

proc driver_cell {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
  }
  return ""
}

# Faster threshold flavours of a buffer or inverter, slowest first. Each
# must have the cell's own width and height.
proc faster_flavours {master_name} {
  if {![regexp {^((?:BUF|INV)x\d+f?)_ASAP7_75t_(R|L|SL)$} $master_name -> cell flavour]} {
    return {}
  }
  set order {R L SL}
  set found {}
  set master [[ord::get_db] findMaster $master_name]
  foreach other [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$other]
    if {$faster eq "NULL"} continue
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
      error "${cell}_ASAP7_75t_$other differs from $master_name in size"
    }
    lappend found [$faster getName]
  }
  return $found
}

# Pins of a net that the check reports over a limit
proc net_over {net} {
  set names [dict create]
  foreach pin [get_pins -of_objects $net] {
    dict set names [get_full_name $pin] 1
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set names [get_full_name $port] 1
  }
  set over {}
  foreach kind {max_slew max_capacitance} {
    foreach item [violators $kind] {
      if {[dict exists $names [lindex $item 0]]} {
        lappend over [lindex $item 0]
      }
    }
  }
  return $over
}

# Slew limit of each pin over it as routed
set start_slew_limits [dict create]
foreach item [violators max_slew] {
  dict set start_slew_limits [lindex $item 0] [lindex $item 1]
}

set drivers {}
set left {}
foreach item $start_violators {
  set pin [lindex $item 0]
  set net [net_of $pin]
  set cell [driver_cell $net]
  if {$cell eq "" || [is_clock_net $net]} {
    lappend left "$pin: [expr {$cell eq {} ? {no cell drives its net} : {clock net}}]"
    continue
  }
  set master [get_property $cell ref_name]
  if {[llength [faster_flavours $master]] == 0} {
    lappend left "$pin: its driver [get_full_name $cell] ($master) is no buffer or inverter with a faster flavour"
    continue
  }
  dict set drivers [get_full_name $cell] $net
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------
# A flavour is taken when no pin of the net is over a limit and each pin of
# the net that was over its slew limit as routed is at least the margin
# below that limit. Capacitance limits belong to each cell and are kept as
# they are.
proc within_margin {net} {
  global start_slew_limits limit_margin
  if {[llength [net_over $net]] > 0} {
    return 0
  }
  dict for {name limit} $start_slew_limits {
    if {[net_of $name] ne $net} continue
    set slew [get_property [pin_object $name] slew_max]
    if {$slew > $limit * (1.0 - $limit_margin)} {
      return 0
    }
  }
  return 1
}

set swapped {}
dict for {name net} $drivers {
  set from [get_property [get_cells $name] ref_name]
  set chosen ""
  foreach master [faster_flavours $from] {
    replace_cell $name $master
    if {[within_margin $net]} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $name $from
    lappend left "$name ($from): no faster flavour brings its net within the limits less the margin"
    continue
  }
  dict set swapped $name [list $from $chosen]
  note "$name: $from swapped to $chosen"
}
note [format "drivers swapped: %d, with %.0f%% margin below the slew limit" [dict size $swapped] [expr {$limit_margin * 100}]]
if {[dict size $swapped] > 0} {
  timing_summary "swapped"
}
foreach line $left {
  note "left: $line"
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $physical_only $out_dir/final.v

if {[dict size $swapped] > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/final_SS.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/final_SS.spef
  }
  timing_summary "swapped, extracted"
  report_violators "swapped, extracted"
} else {
  file copy -force $in_spef $out_dir/final_SS.spef
}
file copy -force $out_dir/final_SS.spef $out_dir/final_FF.spef

set report [open $report_file w]
puts $report "Slew and capacitance of the late change on $in_db\n"
puts $report [join $summary "\n"]
close $report
