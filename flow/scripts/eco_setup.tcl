# Release 1.1 setup at SS on the routed database, by flavour swaps alone, which keep
# every wire, as in release 1.0's ECO (eco_swap_slow.tcl)
set stage_input 8_6_eco_hold.odb
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

if {![design_is_routed]} {
  error "eco: the routed database has unrouted nets"
}
read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
puts "eco: before the swaps at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set swaps [eco_setup_swaps $::env(ECO_SWAP_SETUP_MARGIN)]
set list [open $::env(RESULTS_DIR)/8_7_eco_setup_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
puts "eco: [llength $swaps] flavour swaps for setup at SS"

read_spef $::env(RESULTS_DIR)/8_6_eco_hold.spef
puts "eco: after the swaps at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup slack at SS of every cell with a slower flavour, for the hold swaps at FF, and of
# every register and macro input pin, for the hold top-up's delay cells
set list [open $::env(RESULTS_DIR)/8_7_eco_setup_slack.txt w]
foreach inst [get_cells *] {
  if {[eco_slower [get_property $inst ref_name]] eq ""} continue
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} {
    puts $list "[get_full_name $inst] $worst"
  }
}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF"} {
    puts $list "[get_full_name $pin] $slack"
  }
}
close $list
write_db $::env(RESULTS_DIR)/8_7_eco_setup.odb
