# ECO, second session: hold repair at FF on the database of the SS session (eco_slow.tcl),
# then the nets that either session changed are routed again. Setup at SS is judged by the
# sign-off run on the result.
set stage_input 8_1_eco.odb
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics
# The routed database's extraction (eco_extract.tcl): the nets that the SS session changed
# keep their old wires until they are routed below, so their figures are estimates.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
read_spef $::env(RESULTS_DIR)/8_0_eco.spef
report_worst_slack -min -digits 1

# The SS session's nets
set nets [dict create]
set list [open $::env(RESULTS_DIR)/8_1_eco_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name from the SS session"
  }
  dict set nets $name $net
}
close $list
set slow_nets [dict size $nets]

# The incremental global router runs only when nets are to be routed or hold buffers are
# needed, since with it running a flavour swap takes the cell's wires (see eco_slow.tcl).
# Each net of the SS session loses a pin and gets it back, so that the router takes it as
# changed.
set snapshot [eco_snapshot $block]
set incremental 0
proc start_incremental {} {
  upvar incremental incremental nets nets
  if {$incremental} return
  global_route -start_incremental
  set incremental 1
  dict for {name net} $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
# Electrical at FF: in run 7 the sign-off read 10 pins over the slew limit at FF (up to
# 326.2 ps against 320 ps) behind a BUFx10 with 43 loads, which read 314.4 ps at SS, so
# that the SS session's repair had left them.
start_incremental
puts "eco: [eco_split_slew_nets $block $::env(ECO_SLEW_MARGIN) eco_slew_ff] data nets split for slew"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5

# Hold at FF: flavour swaps of cells with setup slack in hand at SS, then buffers for
# what is left
set slacks [dict create]
set list [open $::env(RESULTS_DIR)/8_1_eco_slack.txt]
foreach line [split [string trim [read $list]] "\n"] {
  dict set slacks [lindex $line 0] [lindex $line 1]
}
close $list
set swaps [eco_hold_swaps $::env(ECO_HOLD_MARGIN) [list eco_setup_check_file $slacks $::env(ECO_SWAP_SETUP_GUARD)]]
puts "eco: $swaps flavour swaps for hold at FF"
report_worst_slack -min -digits 1
if {$slow_nets > 0} {
  start_incremental
}
if {[sta::worst_slack_cmd "min"] < 0} {
  start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 70
}

# Input ports: hold with ECO_PORT_HOLD_MARGIN at FF. The sign-off takes each port's budget
# from its own mean clock arrival, and in mode shift from scan_clk's, which this session
# does not load; run 6 missed by up to 5.5 ps in func and 12.2 ps in shift at FF on
# div_sync, scan_in[1] and s_axil_rready where this session read +0.3 ps. Each such load
# pin gets BUFx2 delay buffers, one at a time, up to four.
# ECO_PORT_HOLD_CLOCK_MARGIN raises the margin for the ports of one clock, as clock and
# margin pairs, because in mode shift the budgets count from the mean arrival of every flop,
# which can lie well before a late clock's own mean.
set port_buffers 0
set port_margins [dict create]
if {[info exists ::env(ECO_PORT_HOLD_CLOCK_MARGIN)]} {
  set port_margins $::env(ECO_PORT_HOLD_CLOCK_MARGIN)
}
set port_margin_max [tcl::mathfunc::max $::env(ECO_PORT_HOLD_MARGIN) {*}[dict values $port_margins]]
# The clock ports and the case-analysis ports are left out: from a port that reaches the
# clock mux the path search did not end (run 6).
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_core scan_clk test_mode scan_en}} {
    lappend data_inputs $port
  }
}
# The endpoints are read out first, since a new buffer invalidates the path objects.
set endpoints {}
foreach path [find_timing_paths -from $data_inputs -path_delay min \
  -slack_max $port_margin_max -group_path_count 1000 -endpoint_path_count 1] {
  set clock [get_full_name [get_property $path startpoint_clock]]
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  if {[dict exists $port_margins $clock]} {
    set margin [dict get $port_margins $clock]
  }
  if {[get_property $path slack] <= $margin} {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] $margin]
  }
}
foreach entry $endpoints {
  lassign $entry endpoint margin
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} continue
  for {set count 0} {$count < 4} {incr count} {
    if {[get_property $pin slack_min] >= $margin} break
    start_incremental
    # named here, since insert_buffer stopped in makeNewInstName when left to name them
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_port_hold_$port_buffers -net_name eco_port_hold_${port_buffers}_net
    incr port_buffers
  }
  puts [format "eco: %s hold %.1f ps after %d port buffers" $endpoint [get_property $pin slack_min] $count]
}
puts "eco: $port_buffers port hold buffers"
eco_legalise $block $snapshot
check_placement -verbose
set changed [eco_changed_cells $block $snapshot]
set nets [dict merge $nets [eco_changed_nets $block $snapshot $changed]]
puts "eco: [llength $changed] cells added, moved or resized at FF; [dict size $nets] nets to route, $slow_nets of them from SS"

# Reroute
# With flavour swaps alone no net changes, and the routing stands as it is. Otherwise every
# signal net loses its wires and the router works from the guides, which the incremental
# global router has brought up to date for the changed nets: the detailed router on the
# reloaded routed database met zero-length segments of the old wires ('Error2: bp.y() >=
# ep.y()') and ended its first pass at 2,353,508 violations in run 6.
set reroute [expr {[dict size $nets] > 0 || ![design_is_routed]}]
if {$reroute} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken off for the reroute"
}
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_eco_congestion.rpt
}
if {$reroute} {
  detailed_route \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt \
    -verbose 1
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# The database is written before the extraction, which drops the router's patches from
# the wires: run 6's final database had lost them, and the sign-off's routing check found
# more than 6,000 spacing and 26,000 minimum-area violations that the router had mended.
global_connect
write_db $::env(RESULTS_DIR)/8_eco.odb

extract 8_eco
report_worst_slack -min -digits 1
set stage_name 8_eco_fast
source [file dirname [info script]]/report.tcl
