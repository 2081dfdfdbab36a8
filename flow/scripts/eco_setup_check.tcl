# Release 1.1 setup swaps judged at FF: a swap that leaves any path through its cell within
# ECO1_HOLD_TARGET of hold is undone. Then the endpoints that the routing brought back
# within the target get slower flavours on their paths, the launching flop included, where
# the cell keeps ECO_SWAP_SETUP_GUARD of setup at SS; the routing stands.
set stage_input 8_7_eco_setup.odb
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
set_timing_derate -early 0.95 -net_delay
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
}
puts "eco: hold at FF before the check"
report_worst_slack -min -digits 2

set list [open $::env(RESULTS_DIR)/8_7_eco_setup_swaps.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
set first [dict create]
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name old new
  if {![dict exists $first $name]} {
    dict set first $name $old
  }
}
set undone 0
dict for {name old} $first {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne "" && $worst < $::env(ECO1_HOLD_TARGET)} {
    replace_cell $name [lindex [get_lib_cells */$old] 0]
    puts [format "eco: swap of %s undone, hold %.1f ps at FF" $name $worst]
    incr undone
  }
}
puts "eco: [dict size $first] cells swapped at SS, $undone undone for hold at FF"

# Hold swaps after the routing
# The routing moves the history macros' data wires: in run 10, which routed every net
# again, 17 endpoints came back within 7 ps of hold at FF, the worst at -0.06 ps on a wd_in
# pin. Routing only the changed nets (run 11) still changes the nets that a delay cell in
# front of one bank's data pin is split from, and with them the delay to the other banks
# and their neighbours' coupling: 8 data pins came back within 7 ps, the worst at +0.43 ps.
set slacks [dict create]
set list [open $::env(RESULTS_DIR)/8_7_eco_setup_slack.txt]
foreach line [split [string trim [read $list]] "\n"] {
  dict set slacks [lindex $line 0] [lindex $line 1]
}
close $list
set hold_swaps [eco_hold_swaps $::env(ECO1_HOLD_TARGET) [list eco_setup_check_file $slacks $::env(ECO_SWAP_SETUP_GUARD)]]
puts "eco: $hold_swaps flavour swaps for hold at FF after the routing"

read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
puts "eco: hold at FF after the check"
report_worst_slack -min -digits 2
set report [open $::env(REPORTS_DIR)/8_8_eco_check_hold.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO1_HOLD_TARGET) -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $report
write_db $::env(RESULTS_DIR)/8_8_eco_check.odb
