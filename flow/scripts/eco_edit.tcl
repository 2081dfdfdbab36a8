# Release 1.1 ECO: the netlist edits of the patched RTL on release 1.0's final database.
# Every start cell stays where it is, and the new cells go into the gaps that fill leaves.
set stage_input $::env(ECO_START)
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_room.tcl

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set fill [eco_take_fill $block]
global_route -start_incremental

# Edit commands
# The edit file names cells and pins of the synthesised netlist, which the database keeps.
set ::eco_nets [dict create]
set ::eco_cells {}
set ::eco_clocks {}

# The database keeps a bus bit's brackets escaped in instance names.
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_pin_net {cell pin} {
  set iterm [[eco_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $cell"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: pin $cell/$pin has no net"
  }
  return $net
}

proc eco_add_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name"
  }
  lappend ::eco_cells $inst
}

proc eco_add_net {cell pin} {
  set net [odb::dbNet_create $::block ${cell}_$pin]
  [[eco_inst $cell] findITerm $pin] connect $net
  dict set ::eco_nets [$net getName] $net
}

proc eco_connect {cell pin net} {
  set iterm [[eco_inst $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_nets [$net getName] $net
}

proc eco_remove_cell {cell} {
  set inst [eco_inst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_nets [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_clock {cell root} {
  lappend ::eco_clocks [list $cell $root]
}

source $::env(ECO_EDITS)

# Placement
# Each new cell starts at the centre of the cells that it connects, and legalisation moves
# it to the nearest gap, with every other cell locked.
set unplaced $::eco_cells
for {set round 0} {$round < 4 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: no place for [llength $unplaced] new cells"
}
eco_legalise_new $block $::eco_cells

# Clocks
# An added register goes on the leaf of its domain's free tree that clocks the nearest
# register of that tree.
foreach entry $::eco_clocks {
  lassign $entry cell root
  set inst [eco_inst $cell]
  set leaf [eco_nearest_leaf $block $inst $root]
  [$inst findITerm CLK] connect $leaf
  dict set ::eco_nets [$leaf getName] $leaf
  puts "eco: $cell clocked from [$leaf getName]"
}
eco_put_fill $block $fill

# Timing of the changed logic at SS, on the placed estimate for the changed nets
estimate_parasitics -placement
foreach inst $::eco_cells {
  set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  puts [format "eco: %s %s at %s, setup %.1f ps, hold %.1f ps at SS" [$inst getName] \
    [[$inst getMaster] getName] [$inst getLocation] [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Global routing of the changed nets. Their wires are made with the hold margin's, in the
# detailed routing of eco_hold.tcl.
set list [open $::env(RESULTS_DIR)/8_4_eco_edit_nets.txt w]
foreach name [lsort [dict keys $::eco_nets]] {
  set net [dict get $::eco_nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "eco: [llength $::eco_cells] cells added, [dict size $::eco_nets] nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_4_eco_edit_congestion.rpt
global_connect
write_db $::env(RESULTS_DIR)/8_4_eco_edit.odb
