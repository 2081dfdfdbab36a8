# Release 1.1 setup swaps judged at FF: a swap that leaves any path through its cell within
# ECO1_HOLD_TARGET of hold is undone, so that the hold margin stands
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

read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
puts "eco: hold at FF after the check"
report_worst_slack -min -digits 2
write_db $::env(RESULTS_DIR)/8_8_eco_check.odb
