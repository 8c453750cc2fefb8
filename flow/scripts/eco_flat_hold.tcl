# ============================================================================
# eco_flat_hold.tcl  Hold margins at the top from flat timing of the slices
# ============================================================================
# Sourced by eco_slew.tcl (slow corner) and eco.tcl (fast corner) at the
# top.
#
# A slice's view gives each output one clock-to-output, the slice's late
# one, so the top reads the endpoints that slices feed later than flat
# timing does with the slices' netlists and parasitics: on trial T10, 31 to
# 82 ps at the fast corner over the 505 such endpoints under 10 ps flat,
# 177 of which missed hold flat by up to 18.6 ps while the top read them
# +34 ps or more; endpoints that start in the top read alike in both. Flat
# timing of the routed top, earlier in the repair stage, lists each
# endpoint outside the slices whose worst hold path starts inside one and
# has under 20 ps at the corner of the session. Each listed register that
# the top reads better takes the difference as hold uncertainty on its
# clock pin, above the constraints' own; a pin's uncertainty replaces the
# clock's. Run T11 applied this at the fast corner alone and passed flat
# hold there (+3.3 ps), while at the slow corner ten endpoints of slice 5
# into merge node 1, at +6.2 ps flat at the fast corner, still missed by
# up to 15.6 ps (run FT4): the gap is wider at the slow corner.

# Sets the uncertainties from list_file; returns a line that sums them up.
proc apply_flat_hold_margins {list_file sdc_file} {
  set file [open $list_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![regexp {^endpoints ([0-9]+)$} [lindex $lines end] -> listed] || $listed != [llength $lines] - 1} {
    error "$list_file is cut short or has no count line"
  }
  set file [open $sdc_file]
  set found [regexp {set_clock_uncertainty -hold +([0-9.]+)} [read $file] -> hold_uncertainty]
  close $file
  if {!$found} {
    error "no hold uncertainty in $sdc_file"
  }
  set gaps [dict create]
  set outside 0
  foreach line [lrange $lines 0 end-1] {
    lassign $line name flat_slack
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      # An output port, whose hold the port budget sets.
      incr outside
      continue
    }
    set gap [expr {[get_property $pin slack_min] - $flat_slack}]
    if {$gap <= 0.5} continue
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==CLK"]
    if {[llength $clock_pin] != 1} {
      error "no single clock pin on the cell of $name"
    }
    set key [get_full_name $clock_pin]
    if {![dict exists $gaps $key] || [dict get $gaps $key] < $gap} {
      dict set gaps $key $gap
    }
  }
  set largest 0
  dict for {key gap} $gaps {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $gap}] [get_pins $key]
    set largest [expr {max($largest, $gap)}]
  }
  return [format "flat hold list %s: %d endpoints, %d of them ports; %d clock pins take up to %.1f ps more hold uncertainty" \
    [file tail $list_file] $listed $outside [dict size $gaps] $largest]
}
