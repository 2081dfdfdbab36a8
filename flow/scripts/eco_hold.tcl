# Release 1.1 hold margin, second session at FF: every endpoint within ECO1_HOLD_TARGET of
# its hold check gets the margin that a flat analysis at the SoC takes away, first by
# flavour swaps on its path and then by a delay cell on its own input pin. A change stands
# only where the SS session (eco_hold_slack.tcl) found the setup slack to carry it.
set stage_input 8_4_eco_edit.odb
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/eco_room.tcl
source [file dirname [info script]]/eco_route_changed.tcl
source [file dirname [info script]]/eco_hold_cells.tcl

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The extraction of the edited database, whose changed nets have no wires yet and count
# with their pins alone; the ECO's own nets lie far from every endpoint below.
read_spef $::env(RESULTS_DIR)/8_5_eco_hold.spef

# The sign-off derates net delays as well as cell delays, and a macro's typical-only view
# by 10%, so the search here does the same.
set_timing_derate -early 0.95 -net_delay
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
}
set target $::env(ECO1_HOLD_TARGET)
puts "eco: hold at FF before the margin"
report_worst_slack -min -digits 2

set slacks [dict create]
set list [open $::env(RESULTS_DIR)/8_5_eco_hold_slack.txt]
foreach line [split [string trim [read $list]] "\n"] {
  dict set slacks [lindex $line 0] [lindex $line 1]
}
close $list

set report [open $::env(REPORTS_DIR)/8_6_eco_hold_endpoints.txt w]
puts $report "# endpoints within $target ps of hold at FF before the margin: pin, slack (ps), class"
set before [eco_hold_endpoints $target]
foreach entry $before {
  puts $report [format "%s %.2f %s" {*}$entry]
}
close $report
set classes [dict create]
foreach entry $before {
  dict incr classes [lindex $entry 2]
}
puts "eco: [llength $before] endpoints within $target ps at FF: $classes"

# Swaps
# A slower flavour on a register-to-register or crossing path, where the cell keeps
# ECO_SWAP_SETUP_GUARD of setup slack at SS. A scan path runs from one flop's output
# straight to the next flop's SI pin, so its only cell is the launching flop, whose
# functional paths a swap would slow as well; scan paths get delay cells alone.
proc eco1_swap_check {slacks guard name} {
  set master [get_property [get_cells $name] ref_name]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return 0
  }
  return [eco_setup_check_file $slacks $guard $name]
}
set fill [eco_take_fill $block]
set swaps [eco_hold_swaps $target [list eco1_swap_check $slacks $::env(ECO_SWAP_SETUP_GUARD)]]
puts "eco: $swaps flavour swaps for hold at FF"

# Delay cells
global_route -start_incremental
lassign [eco_hold_delay_cells $target $slacks eco1_hold] added skipped
puts "eco: [llength $added] delay cells; endpoints left without: $skipped"

# Placement, fill and the nets to route: those that the edits changed (eco_edit.tcl) and
# both nets of each delay cell
set nets [dict create]
set list [open $::env(RESULTS_DIR)/8_4_eco_edit_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set nets $name 1
}
close $list
foreach name [eco_cell_nets $added] {
  dict set nets $name 1
}
if {[llength $added]} {
  eco_legalise_new $block $added
}
eco_put_fill $block $fill
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_6_eco_hold_congestion.rpt
# The changed nets alone are routed, in a scratch session (eco_route_changed.tcl).
puts "eco: [dict size $nets] nets to route: [llength $added] delay cells, the rest from the edits"
eco_route_changed $block [dict keys $nets] 8_6_eco_hold
global_connect
write_db $::env(RESULTS_DIR)/8_6_eco_hold.odb

# Hold after the margin, on the new routing's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
puts "eco: hold at FF after the margin"
report_worst_slack -min -digits 2
set report [open $::env(REPORTS_DIR)/8_6_eco_hold_after.txt w]
foreach entry [eco_hold_endpoints $target] {
  puts $report [format "%s %.2f %s" {*}$entry]
}
close $report
