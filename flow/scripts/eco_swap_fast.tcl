# ECO, fourth session: the SS session's setup swaps (eco_swap_slow.tcl) judged for hold at
# FF. A faster flavour shortens every path through the cell; a swap that leaves any path
# through it below ECO_HOLD_MARGIN at FF is undone. The routing stands throughout.
set stage_input 8_2_eco_swap.odb
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

read_spef $::env(RESULTS_DIR)/8_eco.spef

# Constraints again on the extraction, for the port budgets' reference registers, as in
# eco_swap_slow.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(RESULTS_DIR)/8_eco.spef
puts "eco: before the check at FF"
report_worst_slack -min -digits 1

set list [open $::env(RESULTS_DIR)/8_2_eco_swaps.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
# A cell swapped twice (R to L, then L to SL) is listed twice; its first master is kept.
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
  if {$worst ne "" && $worst < $::env(ECO_HOLD_MARGIN)} {
    replace_cell $name [lindex [get_lib_cells */$old] 0]
    puts [format "eco: swap of %s undone, hold %.1f ps at FF" $name $worst]
    incr undone
  }
}
puts "eco: [dict size $first] cells swapped at SS, $undone undone for hold at FF"

# Slew at FF: the driver of each pin over the library's limit is swapped for its next
# faster flavour, which drives harder at every corner, where its own hold slack at FF allows.
# Run 7's sign-off read 10 such pins at FF (up to 326.2 ps against 320 ps), which the
# repairs before the reroute had not seen. The pins come from the tool's report, read line
# by line; a line that cannot be read stops the stage.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      error "eco: unread slew report line: $line"
    }
    lappend pins [list $pin $slew]
  }
  return $pins
}
set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set violations [slew_violations]
  puts "eco: [llength $violations] pins over the slew limit at FF, round $round"
  if {[llength $violations] == 0} break
  set drivers [dict create]
  foreach violation $violations {
    lassign $violation name slew
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
  }
  set progress 0
  dict for {cell name} $drivers {
    set master [get_property [get_cells $cell] ref_name]
    if {![eco_swappable_for_setup $cell $master]} continue
    set faster [eco_faster $master]
    if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} continue
    set before [get_property [get_pins $name] slew_max]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set hold ""
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    if {[get_property [get_pins $name] slew_max] < $before && ($hold eq "" || $hold >= $::env(ECO_HOLD_MARGIN))} {
      puts [format "eco: %s swapped to %s for the slew at %s" $cell $faster $name]
      incr slew_swaps
      set progress 1
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  if {!$progress} break
}
puts "eco: $slew_swaps flavour swaps for slew at FF"

read_spef $::env(RESULTS_DIR)/8_eco.spef
puts "eco: after the check at FF"
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
if {![design_is_routed]} {
  error "eco: the swaps left unrouted nets"
}
write_db $::env(RESULTS_DIR)/8_3_eco_swap.odb
set stage_name 8_3_eco_fast
source [file dirname [info script]]/report.tcl
