# Release 1.1 hold margin, first session: setup slack at SS of every cell and register
# input on the edited database, from its own extraction, for the FF session's guard
set stage_input 8_4_eco_edit.odb
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_5_eco_hold.spef
read_spef $::env(RESULTS_DIR)/8_5_eco_hold.spef
puts "eco: setup and hold at SS before the hold margin"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells with a slower flavour, by the worst setup slack of their outputs, and the input
# pins of registers and macros, by their own setup slack
set list [open $::env(RESULTS_DIR)/8_5_eco_hold_slack.txt w]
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
