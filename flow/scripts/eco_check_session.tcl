# The router's own check (drt::check_drc) of a database in strips, in a session of its own
# that writes no database (eco_route_changed.tcl). Guides are taken off first, so that the
# check judges the wires alone.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set boxes [open $::env(ECO_CHECK_BOXES)]
set report [open $::env(ECO_CHECK_REPORT).new w]
set index 0
while {[gets $boxes line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    error "eco check: unreadable box: $line"
  }
  set part $::env(ECO_CHECK_REPORT).$index
  file delete $part
  drt::check_drc -box $line -output_file $part -marker_name eco_check_$index
  if {![file exists $part]} {
    error "eco check: drt::check_drc wrote no $part"
  }
  set in [open $part]
  puts -nonewline $report [read $in]
  close $in
  file delete $part
  incr index
}
close $boxes
close $report
if {$index == 0} {
  error "eco check: no box to check"
}
file rename -force $::env(ECO_CHECK_REPORT).new $::env(ECO_CHECK_REPORT)
puts "eco check: $index strips checked"
