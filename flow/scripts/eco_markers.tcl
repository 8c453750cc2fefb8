# ============================================================================
# eco_markers.tcl  Routes again the nets at markers that a route left
# ============================================================================
# Sourced after eco_route.tcl by eco_clean.tcl (the top's stage after the
# repair stage) and by eco_late_change.tcl.
#
# The repair stage routes every signal net again. On run REL5 its router
# ended with one M2 spacing marker that 60 passes kept: the net
# gen_node[2].u_merge/net3540 ran up the M3 track 27 nm outside slice 4's
# west edge, and the M2 pad of its M2-M3 via there came 13 nm from the
# slice's M2 obstruction, which covers the whole slice. The stage moves on
# with a marker left, and no later stage routes.
#
# Here every net at a marker loses its wires and is routed again, and every
# other net keeps its wires and its route guide. The router then lays out
# new wires for the nets at markers, and its later passes may move other
# nets' wires where they meet. In a trial on REL5's database with the
# other nets' guides taken off, the router's track assignment took the one
# net alone, but its first pass over the whole top ended with 716 markers
# and its second pass still held 714 half-way, where the trial was
# stopped; guides are therefore kept. Where a marker lies
# against a macro (a slice or an SRAM), a routing obstruction on the
# marker's layer, the marker's box grown by 0.1 um, keeps the new wires
# from the same spot; it is taken out again after the route, so the
# written database holds no shape of it.

# Reads a marker report of the detailed router. Returns a list of markers,
# each a dict of type, layer, box {x0 y0 x1 y1} in um and sources (a list
# of kind:name words, names as the report writes them). A line
# that is not understood stops here.
proc eco_read_markers {file} {
  if {![file exists $file]} {
    error "no marker report $file"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set markers {}
  set marker {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type: (.+)$} $text -> type]} {
      if {$marker ne {}} {
        lappend markers $marker
      }
      set marker [dict create type $type sources {} layer {} box {}]
    } elseif {[regexp {^srcs:(.*)$} $text -> sources]} {
      # Taken apart at white space, not read as a Tcl list, which would
      # drop the backslashes before the brackets of the names.
      dict set marker sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $text -> x0 y0 x1 y1 layer]} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
    } else {
      error "$file: line not understood: $text"
    }
  }
  if {$marker ne {}} {
    lappend markers $marker
  }
  foreach marker $markers {
    if {[dict get $marker layer] eq ""} {
      error "$file: a marker of type [dict get $marker type] has no box"
    }
  }
  return $markers
}

# Finds a net or an instance by the name that a marker report gives, which
# escapes the brackets as the database does; the bare name and the name with
# its brackets escaped are tried too.
proc eco_marker_object {block kind name} {
  set bare [string map {"\\" ""} $name]
  foreach candidate [list $name $bare [string map {"[" "\\[" "]" "\\]"} $bare]] {
    if {$kind eq "net"} {
      set object [$block findNet $candidate]
    } else {
      set object [$block findInst $candidate]
    }
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "the marker report names $kind $name, which the database does not hold"
}

# Routes again the nets at the markers of marker_file. Returns the number
# of markers that the router's new report (report_file) lists; with none
# to start with, nothing is routed and 0 is returned.
proc eco_route_markers {block marker_file report_file log_stem} {
  set markers [eco_read_markers $marker_file]
  puts "markers in $marker_file: [llength $markers]"
  if {[llength $markers] == 0} {
    return 0
  }

  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set nets [dict create]
  set obstructions {}
  foreach marker $markers {
    set routable 0
    foreach source [dict get $marker sources] {
      if {![regexp {^(net|inst|pin):(.+)$} $source -> kind name]} {
        error "marker source not understood: $source"
      }
      if {$kind eq "net"} {
        set net [eco_marker_object $block net $name]
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
        set routable 1
      } elseif {$kind eq "inst"} {
        set inst [eco_marker_object $block inst $name]
        if {![[$inst getMaster] isBlock]} continue
        set layer [$tech findLayer [dict get $marker layer]]
        if {$layer eq "NULL"} {
          error "marker layer [dict get $marker layer] is not in the technology"
        }
        lassign [dict get $marker box] x0 y0 x1 y1
        set box [list [expr {round(($x0 - 0.1) * $dbu)}] [expr {round(($y0 - 0.1) * $dbu)}] \
                      [expr {round(($x1 + 0.1) * $dbu)}] [expr {round(($y1 + 0.1) * $dbu)}]]
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        puts "routing obstruction on [dict get $marker layer] at $box (dbu) beside [$inst getName]"
      }
    }
    if {!$routable} {
      error "a marker of type [dict get $marker type] on [dict get $marker layer] names no net to route: [dict get $marker sources]"
    }
  }

  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      error "net $name at a marker has no route guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets at markers routed again: [dict size $nets] ([dict keys $nets])"

  set attempts [eco_detailed_route $block [list -output_drc $report_file -drc_report_iter_step 5 -verbose 1] $log_stem]
  puts "routed in $attempts attempt(s)"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [llength [eco_read_markers $report_file]]
  puts "markers left: $left"
  return $left
}
