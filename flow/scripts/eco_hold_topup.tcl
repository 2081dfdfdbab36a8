# Release 1.1 hold margin, top-up on the routed database at FF: the endpoints that the
# routing of the changed nets and the swaps left within ECO1_HOLD_TARGET get delay cells,
# and only their nets are routed (eco_route_changed.tcl). Routing a delay cell's nets changes the wires of the net that it was
# split from, and with them the coupling of their neighbours, so the stage repeats on each
# new extraction, up to ECO1_TOPUP_ROUNDS rounds.
set stage_input 8_8_eco_check.odb
set ::eco_topup_dir [file dirname [file normalize [info script]]]
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/eco_room.tcl
source [file dirname [info script]]/eco_route_changed.tcl
source [file dirname [info script]]/eco_hold_cells.tcl

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![design_is_routed]} {
  error "eco: the routed database has unrouted nets"
}
# The sign-off's derates, as in eco_hold.tcl
set_timing_derate -early 0.95 -net_delay
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
}
set target $::env(ECO1_HOLD_TARGET)

# Setup slack at SS of the register and macro input pins, after the setup swaps
set slacks [dict create]
set list [open $::env(RESULTS_DIR)/8_7_eco_setup_slack.txt]
foreach line [split [string trim [read $list]] "\n"] {
  dict set slacks [lindex $line 0] [lindex $line 1]
}
close $list

# Extraction of the database as it stands, in a session of its own: extract_parasitics
# drops the router's patches from the wires of the session that runs it.
proc eco_topup_extract {} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/8_9_eco_topup_round.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/8_9_eco_topup.spef
  file delete $::env(ECO_EXTRACT_SPEF)
  write_db $::env(ECO_EXTRACT_DB)
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  if {[catch {exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::eco_topup_dir/eco_extract_session.tcl >@ stdout 2>@ stderr} message]} {
    error "eco: the extraction session failed: $message"
  }
  if {![file exists $::env(ECO_EXTRACT_SPEF)]} {
    error "eco: the extraction session wrote no $::env(ECO_EXTRACT_SPEF)"
  }
  file delete $::env(ECO_EXTRACT_DB)
  read_spef $::env(ECO_EXTRACT_SPEF)
}

set report [open $::env(REPORTS_DIR)/8_9_eco_topup.txt w]
set total 0
for {set round 1} {1} {incr round} {
  eco_topup_extract
  set endpoints [eco_hold_endpoints $target]
  puts $report "# round $round: endpoints within $target ps of hold at FF: pin, slack (ps), class"
  foreach entry $endpoints {
    puts $report [format "%s %.2f %s" {*}$entry]
  }
  puts "eco: round $round, [llength $endpoints] endpoints within $target ps of hold at FF"
  report_worst_slack -min -digits 2
  if {[llength $endpoints] == 0} break
  if {$round > $::env(ECO1_TOPUP_ROUNDS)} {
    puts "eco: [llength $endpoints] endpoints left within $target ps after [expr {$round - 1}] rounds"
    break
  }

  set fill [eco_take_fill $block]
  global_route -start_incremental
  lassign [eco_hold_delay_cells $target $slacks eco1_topup$round] added skipped
  puts "eco: round $round, [llength $added] delay cells; endpoints left without: $skipped"
  puts $report "# round $round: [llength $added] delay cells; endpoints left without: $skipped"
  set nets [eco_cell_nets $added]
  if {[llength $added]} {
    eco_legalise_new $block $added
  }
  eco_put_fill $block $fill
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_9_eco_topup_congestion.rpt
  if {[llength $added] == 0} break
  incr total [llength $added]
  eco_route_changed $block $nets 8_9_eco_topup_$round
  global_connect
}
close $report
puts "eco: $total delay cells in the top-up"
report_worst_slack -min -digits 2
write_db $::env(RESULTS_DIR)/8_9_eco_topup.odb
# The nets whose wires differ from release 1.0's, for the record
set rerouted [eco_rerouted_nets $block]
set list [open $::env(REPORTS_DIR)/8_9_eco_topup_rerouted.txt w]
puts $list [join [lsort $rerouted] "\n"]
close $list
puts "eco: [llength $rerouted] signal nets differ from release 1.0's wires"
