# ============================================================================
# eco_markers_selftest.tcl  The marker reader of eco_markers.tcl on known reports
# ============================================================================
# Run by `make ci-markers`. A report of one marker (written by the repair
# stage of run REL5) and an empty report must read as 1 and 0 markers; a
# report with a line the reader does not know and one with a marker without
# a box must stop the reader.

source flow/scripts/eco_markers.tcl

set failures 0
foreach {file expected} {tests/cases/markers_one.rpt 1 tests/cases/markers_none.rpt 0} {
  if {[catch {llength [eco_read_markers $file]} count]} {
    puts "FAIL $file: $count"
    incr failures
  } elseif {$count != $expected} {
    puts "FAIL $file: $count markers read, $expected expected"
    incr failures
  } else {
    puts "ok   $file: $count markers"
  }
}
set marker [lindex [eco_read_markers tests/cases/markers_one.rpt] 0]
if {[dict get $marker layer] ne "M2" || [dict get $marker box] ne {206.9150 324.6480 206.9280 324.6660}} {
  puts "FAIL tests/cases/markers_one.rpt: layer or box read wrong: $marker"
  incr failures
}
if {[dict get $marker sources] ne [list {inst:gen_slice\[4\].u_slice} {net:gen_node\[2\].u_merge/net3540}]} {
  puts "FAIL tests/cases/markers_one.rpt: sources read wrong: [dict get $marker sources]"
  incr failures
}
foreach file {tests/cases/markers_bad_line.rpt tests/cases/markers_no_box.rpt tests/cases/markers_missing.rpt} {
  if {[catch {eco_read_markers $file} message]} {
    puts "ok   $file stops the reader: $message"
  } else {
    puts "FAIL $file was read without an error"
    incr failures
  }
}
if {$failures > 0} {
  puts "marker reader: $failures failures"
  exit 1
}
puts "marker reader: all cases as expected"
