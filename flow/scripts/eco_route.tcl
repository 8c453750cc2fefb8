# ============================================================================
# eco_route.tcl  Detailed route after a change on a routed level
# ============================================================================
# Sourced by eco.tcl and eco_late_change.tcl.
#
# The router keeps the wires that a net still has and routes the rest. At
# the top, every signal net loses its wires first and only the clock nets
# keep theirs: with the wires of the changed nets alone taken off, the
# router stopped twice on a pin of an untouched scan flop that no access
# point of the new run reached (DRT-1231, repair stage on run T8, with and
# without the nets of neighbouring cells routed again) and still held
# about 1,700 markers after three passes, while a route of every signal
# net on the same top went from 14,695 markers to none (run T8).

# Takes the wires off every signal net; returns how many nets lost them.
proc eco_unroute_signal_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Runs the detailed router with route_args, its output copied into
# log_stem_N.log for attempt N. Should it stop on a pin without an access
# point (DRT-1231), the nets of that pin's cell lose their wires and the
# route runs again, at most three times in all; any other error stops here.
proc eco_detailed_route {block route_args log_stem} {
  for {set attempt 1} {1} {incr attempt} {
    set log ${log_stem}_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
      return $attempt
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error "detailed route attempt $attempt: $message"
    }
    set file [open $log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {[llength $found] == 0} {
      error "detailed route attempt $attempt stopped on DRT-1231, but $log names no pin"
    }
    set pin [string map {"\\" ""} [lindex $found end]]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {/ \\/} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell for the pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route attempt $attempt stopped at $pin; the nets of [$inst getName] lose their wires and the route runs again"
  }
}

# Stops if a net that connects two or more pins has no wire. The router
# ends without a marker when it leaves a net unrouted: on the repair stage
# of run T9 two nets of new repeaters, made in the slew session before the
# incremental route began, had no route guide and no wire, which only the
# sign-off's parasitics check showed (run SO13).
proc eco_check_routed {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] nets have no wire after the route: [lrange $open 0 9]"
  }
  puts "every net of two or more pins has a wire"
}
