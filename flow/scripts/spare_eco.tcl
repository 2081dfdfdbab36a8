# Release 2.1: IRQ_ENABLE.ABORT built from release 2.0's spare cells, in metal only. No
# cell is added, removed, moved or swapped; the spares' pins are taken off their tie nets
# and connected to the logic, and only the nets whose pins change are routed again.
set stage_input $::env(ECO_START)
set clock_tree_built 1
set stage_corner fast
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_room.tcl
source [file dirname [info script]]/eco_route_changed.tcl

set guide_layer $::env(SPARE_GUIDE_LAYER)
set top_layer $::env(SPARE_TOP_LAYER)
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$guide_layer -clock $::env(ROUTE_BOTTOM_LAYER)-$guide_layer
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Release 2.0's timing at FF, for the choice of the clock leaf
read_spef $::env(SPARE_START_SPEF)

# Netlist access
# The database keeps a bus bit's brackets escaped in instance names.
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "spare: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The cell that drives a pin's net, which must be of the master family given
proc driver_of {inst pin family} {
  set driver [[pin_net $inst $pin] getFirstOutput]
  if {$driver eq "NULL"} {
    error "spare: [$inst getName]/$pin has no driver"
  }
  set cell [$driver getInst]
  if {![string match ${family}_ASAP7* [[$cell getMaster] getName]]} {
    error "spare: [$inst getName]/$pin is driven by [[$cell getMaster] getName], not $family"
  }
  return $cell
}

# Signals of release 2.0's logic
# Release 2.0's synthesis built each IRQ_ENABLE bit as OA211(data or not write, not (not
# Q and not write), not reset) in front of its flop, and irq's D as AND2(not reset,
# OAI22 of the two enabled terms). The new bit takes the same write and reset nets, and
# its read and interrupt terms go in beside those of bit 0. Each structure is checked.
set enable_done [inst_of {u_regs.irq_enable$_SDFFE_PP0P_}]
set enable_mismatch [inst_of {u_regs.irq_enable_mismatch$_SDFFE_PP0P_}]
set enable_gate [driver_of $enable_done D OA211x2]
set mismatch_gate [driver_of $enable_mismatch D OA211x2]
foreach pin {A2 C} {
  if {[pin_net $enable_gate $pin] ne [pin_net $mismatch_gate $pin]} {
    error "spare: the IRQ_ENABLE bits do not share pin $pin's net"
  }
}
set taps [dict create]
dict set taps write_n [pin_net $enable_gate A2]
dict set taps reset_n [pin_net $enable_gate C]
dict set taps data_n [pin_net [inst_of {u_regs.w_data[3]$_SDFFE_PP0P_}] QN]
dict set taps abort_n [pin_net [inst_of {u_regs.status_abort$_SDFFE_PP0P_}] QN]

set irq_gate [driver_of [inst_of {u_regs.irq$_SDFF_PP0_}] D AND2x2]
driver_of $irq_gate B OAI22x1
dict set taps irq_terms [pin_net $irq_gate B]

# Bit 0's read term is OR3(not enable, not selected, not selected) on the enable's QN.
set read_select ""
foreach iterm [[pin_net $enable_done QN] getITerms] {
  set cell [$iterm getInst]
  if {[string match OR3x1_ASAP7* [[$cell getMaster] getName]] && [$iterm getMTerm] ne "NULL"
      && [[$iterm getMTerm] getName] eq "A"} {
    set read_select $cell
  }
}
if {$read_select eq ""} {
  error "spare: no OR3 read term on IRQ_ENABLE.DONE"
}
dict set taps select_b [pin_net $read_select B]
dict set taps select_c [pin_net $read_select C]
set read_gate [driver_of [driver_of [inst_of {u_regs.s_axil_rdata[3]$_SDFFE_PP0P_}] D INVx1] A AO221x1]
dict set taps read_terms [pin_net $read_gate B2]

# The change
# Each gate: name, master, its inputs (a tap, another gate, "hi" or "lo" for its group's
# tie cells, or "leaf" for the clock), its output net, and the existing pin that the output
# takes over, if any. AOI22 is the enable's hold mux and AND3 its synchronous reset; the
# spare flop has QN only, so the enable is used inverted.
set gates {
  {write        INVx1    {A write_n}                                  irq_enable_write          {}}
  {enable_mux   AOI22x1  {A1 write_n A2 enable B1 write B2 data_n}    irq_enable_abort_next     {}}
  {enable_reset AND3x1   {A enable_mux B reset_n C hi}                irq_enable_abort_d        {}}
  {enable       DFFHQNx1 {D enable_reset CLK leaf}                    irq_enable_abort_n        {}}
  {irq_term     NOR2x1   {A enable B abort_n}                         irq_abort_term            {}}
  {irq_or       OR3x1    {A irq_terms B irq_term C lo}                irq_terms_abort           {irq B}}
  {read_term    OR3x1    {A enable B select_b C select_c}             read_irq_enable_abort_n   {}}
  {read_and     AND3x1   {A read_terms B read_term C hi}              read_bit3_terms_abort     {read B2}}
}
set takeover [dict create irq $irq_gate read $read_gate]

# Spares
# A spare is free while its output is open. Each gate takes the free spare of its master
# nearest the centre of the cells that it serves: those on its taps (nets of up to
# SPARE_ANCHOR_FANOUT pins; a wider net, such as the reset, has no useful centre) and the
# cell whose pin its output takes over. The gates are taken in the table's order, and a gate
# served only by other gates (the enable's reset gate and the flop) stands at the centre of
# those already chosen, so that it joins their group.
proc spare_free {master} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match ${master}_ASAP7* [[$inst getMaster] getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open && ![dict exists $::used [$inst getName]]} {
      lappend free $inst
    }
  }
  return $free
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set used [dict create]
set chosen [dict create]
set anchors [dict create]
foreach gate $gates {
  lassign $gate name master inputs output take
  set points {}
  foreach {pin source} $inputs {
    if {[dict exists $taps $source]} {
      set net [dict get $taps $source]
      if {[llength [$net getITerms]] <= $::env(SPARE_ANCHOR_FANOUT)} {
        foreach iterm [$net getITerms] {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  }
  if {[llength $take]} {
    lappend points [centre [dict get $takeover [lindex $take 0]]]
  }
  dict set anchors $name $points
}
foreach gate $gates {
  lassign $gate name master inputs output take
  set points [dict get $anchors $name]
  if {[llength $points] == 0} {
    foreach other $gates {
      lassign $other other_name other_master other_inputs
      if {[dict exists $chosen $other_name] && ([lsearch -exact $other_inputs $name] >= 0 || [lsearch -exact $inputs $other_name] >= 0)} {
        lappend points [centre [dict get $chosen $other_name]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "spare: gate $name serves no placed cell"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach inst [spare_free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare: no free $master left for $name"
  }
  dict set chosen $name $best
  dict set used [$best getName] $name
  dict set anchors $name [list $x $y]
}

# Clock leaf
# The new flop goes on a leaf of the clk_dec free tree near it. Each leaf within
# SPARE_LEAF_RADIUS um is judged by the worst hold slack at FF of the registers that it
# clocks, since one more load delays all of them. The nearest leaf whose registers keep
# SPARE_LEAF_ROOM ps is taken, because a longer branch loads the leaf more.
set flop [dict get $chosen enable]
lassign [centre $flop] fx fy
set radius [expr {$::env(SPARE_LEAF_RADIUS) * $dbu}]
set root $::env(SPARE_LEAF_ROOT)
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre [$driver getInst]] dx dy
  if {abs($dx - $fx) + abs($dy - $fy) > $radius} continue
  if {[eco_clock_root $net] ne $root} continue
  set registers {}
  set worst ""
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set register [$sink getInst]
    lappend registers [$register getName]
    foreach pin [get_pins -of_objects [get_cells [$register getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} continue
  dict set leaves [$net getName] [list $worst [expr {(abs($dx - $fx) + abs($dy - $fy)) / double($dbu)}] $registers]
}
if {[dict size $leaves] == 0} {
  error "spare: no leaf of $root within $::env(SPARE_LEAF_RADIUS) um of [$flop getName]"
}
set leaf ""
dict for {name entry} $leaves {
  lassign $entry worst distance
  if {$worst < $::env(SPARE_LEAF_ROOM)} continue
  if {$leaf eq "" || $distance < [lindex [dict get $leaves $leaf] 1]} {
    set leaf $name
  }
}
if {$leaf eq ""} {
  error "spare: no leaf within $::env(SPARE_LEAF_RADIUS) um keeps $::env(SPARE_LEAF_ROOM) ps of hold at FF"
}
set report [open $::env(REPORTS_DIR)/8_4_spare_eco.txt w]
puts $report "# leaves of $root within $::env(SPARE_LEAF_RADIUS) um of [$flop getName]: net, worst hold at FF of its registers (ps), distance (um), registers"
dict for {name entry} $leaves {
  lassign $entry worst distance registers
  puts $report [format "leaf %-20s %8.2f %7.1f %3d%s" $name $worst $distance [llength $registers] [expr {$name eq $leaf ? " chosen" : ""}]]
}
set list [open $::env(RESULTS_DIR)/8_4_spare_leaf_start.txt w]
puts $list [join [lindex [dict get $leaves $leaf] 2] "\n"]
close $list
set list [open $::env(RESULTS_DIR)/8_4_spare_leaf_registers.txt w]
puts $list [join [concat [lindex [dict get $leaves $leaf] 2] [list [$flop getName]]] "\n"]
close $list

set list [open $::env(RESULTS_DIR)/8_4_spare_endpoints.txt w]
puts $list [join [list [$flop getName] {u_regs.irq$_SDFF_PP0_} {u_regs.s_axil_rdata[3]$_SDFFE_PP0P_}] "\n"]
close $list

# Connections
global_route -start_incremental
set nets [dict create]
set changed [dict create]
# The spares and their tie nets are dont-touch, which the database enforces on connections,
# so the mark is lifted around each one and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}
foreach gate $gates {
  lassign $gate name master inputs output take
  set inst [dict get $chosen $name]
  set group [lindex [split [$inst getName] _] 1]
  set out_pin [expr {$master eq "DFFHQNx1" ? "QN" : "Y"}]
  set net [odb::dbNet_create $block $output]
  if {$net eq "NULL"} {
    error "spare: cannot create net $output"
  }
  reconnect [$inst findITerm $out_pin] $net
  dict set nets $output $net
}
foreach gate $gates {
  lassign $gate name master inputs output take
  set inst [dict get $chosen $name]
  set group [lindex [split [$inst getName] _] 1]
  foreach {pin source} $inputs {
    if {[dict exists $taps $source]} {
      set net [dict get $taps $source]
    } elseif {$source in {hi lo}} {
      set net [$block findNet tie_spare_${group}_${source}_net]
    } elseif {$source eq "leaf"} {
      set net [$block findNet $leaf]
    } else {
      set net [dict get $nets [lindex [lsearch -inline -index 0 $gates $source] 3]]
    }
    if {$net eq "NULL"} {
      error "spare: no net for $name/$pin ($source)"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare: [$inst getName] has no pin $pin"
    }
    reconnect $iterm $net
  }
  if {[llength $take]} {
    lassign $take cell pin
    reconnect [[dict get $takeover $cell] findITerm $pin] [dict get $nets $output]
  }
}

# Mapping
puts $report "\n# gate, spare cell, master, lower left corner (um), distance from its anchor (um)"
foreach gate $gates {
  lassign $gate name master
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  lassign [dict get $anchors $name] ax ay
  lassign [centre $inst] cx cy
  set line [format "gate %-13s %-12s %-26s %8.3f %8.3f %6.1f" $name [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {(abs($cx - $ax) + abs($cy - $ay)) / double($dbu)}]]
  puts $report $line
  puts "spare: $line"
}
puts $report "\nclock leaf $leaf"
puts "spare: clock leaf $leaf"
flush $report

# Nothing but connections may differ from the start.
dict for {name entry} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare: cell $name is gone"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    error "spare: cell $name was changed"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  error "spare: the cell count changed"
}

# Routing
# The changed nets are those that gained or lost a pin. They are routed with the other nets held
# (eco_route_changed.tcl), on guides up to SPARE_GUIDE_LAYER, and a check below stops the
# stage if a wire lies above SPARE_TOP_LAYER, so that the layers above keep release 2.0's
# shapes. The
# scratch session keeps the full layer range, because the guides of the held nets near the
# change reach M7 and the router refuses a guide outside its range (DRT-0155). Release
# 1.1's held nets do not exist in this database.
foreach name [dict keys $changed] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_4_spare_eco_congestion.rpt

# The block stores the layer range, and the router's check then refused clk_core's M5 and
# M6 wires under the range of the guides (DRT-0415), so release 2.0's range is set back.
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::env(ECO_ROUTE_HOLD_NETS) ""
eco_route_changed $block [dict keys $changed] 8_4_spare_eco
global_connect

# Layers of the routed nets
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$opcode in {0 2 3} && $layer ne "NULL" && [$layer getRoutingLevel] > $top_level
        && [dict exists $changed [$net getName]]} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high]} {
  error "spare: [llength $high] changed nets have wires above $top_layer: [lrange $high 0 9]"
}
set rerouted [eco_rerouted_nets $block]
puts $report "\n# nets whose wires differ from release 2.0's: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report
puts "spare: [dict size $chosen] spares used, clock leaf $leaf, [llength $rerouted] nets rerouted"
write_db $::env(RESULTS_DIR)/8_4_spare_eco.odb
