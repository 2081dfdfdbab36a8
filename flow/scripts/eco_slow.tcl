# ECO, first session: setup and hold repair at SS on the routed database, with extracted
# parasitics. The changed cells are legalised and the nets to route again are listed; the
# next session (eco.tcl) repairs hold at FF and routes them with its own. One corner is
# loaded a session, because with both the divided clocks take the slow latency up to their
# gates at FF as well.
set stage_input 7_route.odb
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![design_is_routed]} {
  error "eco: the routed database has unrouted nets"
}

# Parasitics of the routed database, extracted in a session of their own (eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/8_0_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# Clock leaves, electrical, setup, then hold, which is mended first by swapping cells for
# slower flavours and then by buffers. The incremental global router runs throughout, since
# the resizer estimates rebuffered nets on its grid (without it, repair_timing stopped with
# signal 11 in GlobalRouter::getPinGridPositions). With it running, a swap sends the cell's
# nets back to global routing and takes their wires (run 6), so the next session routes
# again whenever this one changed anything.
set snapshot [eco_snapshot $block]
global_route -start_incremental
set incremental 1

# Clock leaves
# Run 6a had 6 register clock pins at up to 70.7 ps of slew at TT (limit 60) behind CTS leaf
# buffers and leaf delay buffers. In run 6b a BUFx24 driver brought the worst only to
# 67.4 ps, because the leaf's wire sets the slew. Each leaf whose sinks see more than
# ECO_CLOCK_SLEW_SS at SS is therefore split: a second BUFx24 beside the first, fed from the
# same net, takes the half of the sinks on the far side along the leaf's longer extent, and
# both drivers become BUFx24.
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $::env(ECO_CLOCK_SLEW_SS)} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_nets $net] || [dict get $leaf_nets $net] < $slew} {
    dict set leaf_nets $net $slew
  }
}
set big [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set split 0
dict for {name slew} $leaf_nets {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
    puts [format "eco: clock leaf %s at %.1f ps left as it is (no buffer driver or one sink)" $name $slew]
    continue
  }
  set inst [$driver getInst]
  set feed [[$inst findITerm A] getNet]
  if {[[$inst getMaster] getName] ne [$big getName]} {
    replace_cell [$inst getName] [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
  }
  # the sinks by place along the longer side of their box
  set points {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set ordered [lsort -integer -index $axis $points]
  set driver_box [$inst getBBox]
  set driver_pos [expr {$axis == 0 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set half [expr {[llength $ordered] / 2}]
  # the half farther from the driver moves
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set low_mid [lindex [lindex $low end] $axis]
  set moving [expr {abs($driver_pos - $low_mid) > abs($driver_pos - [lindex [lindex $high 0] $axis]) ? $low : $high}]
  set new_name "eco_clock_split_$split"
  set buffer [odb::dbInst_create $block $big $new_name]
  set branch [odb::dbNet_create $block ${new_name}_net]
  $branch setSigType CLOCK
  set sx 0
  set sy 0
  foreach p $moving {
    set iterm [lindex $p 2]
    $iterm disconnect
    $iterm connect $branch
    set sx [expr {$sx + [lindex $p 0]}]
    set sy [expr {$sy + [lindex $p 1]}]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$sx / [llength $moving]}] [expr {$sy / [llength $moving]}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock leaf %s at %.1f ps split, %d of %d sinks to %s" $name $slew [llength $moving] [llength $sinks] $new_name]
  incr split
}
puts "eco: $split clock leaves split"

# Data nets: first split by their extracted slew (eco_lib.tcl), then the resizer's electrical
# repair. Run 6a had 17 pins at 325 ps of slew at SS (limit 320 ps) behind a BUFx10 with 68
# loads.
puts "eco: [eco_split_slew_nets $block $::env(ECO_SLEW_MARGIN) eco_slew_ss] data nets split for slew"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5

# Setup, after the clock and electrical changes
if {[sta::time_sta_ui [sta::worst_slack_cmd "max"]] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_utilization 70
}

set swaps [eco_hold_swaps $::env(ECO_HOLD_MARGIN) [list eco_setup_check_here $::env(ECO_SETUP_MARGIN)]]
puts "eco: $swaps flavour swaps for hold at SS"
report_worst_slack -min -digits 1
if {[sta::worst_slack_cmd "min"] < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 70
}
eco_legalise $block $snapshot
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_1_eco_congestion.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The nets to route again, for the next session
set changed [eco_changed_cells $block $snapshot]
set nets [eco_changed_nets $block $snapshot $changed]
set list [open $::env(RESULTS_DIR)/8_1_eco_nets.txt w]
foreach name [dict keys $nets] {
  puts $list $name
}
close $list
puts "eco: [llength $changed] cells added, moved or resized at SS, [dict size $nets] nets to route"

# Setup slack at SS of every cell that has a slower flavour, for the swaps at FF
set list [open $::env(RESULTS_DIR)/8_1_eco_slack.txt w]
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
close $list

global_connect
write_db $::env(RESULTS_DIR)/8_1_eco.odb
