# Scratch session of eco_route_changed.tcl: the changed nets routed with every other
# signal net held as special wires of the same shapes. It reads the block as DEF, since
# turning nets into special nets on a database read from .odb crashed the router on this
# machine's OpenROAD.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco scratch: no net $name in the DEF"
  }
  dict set changed $name 1
}
close $list

# Every other signal net becomes special, its wire turned into special boxes of the same
# shapes: segments as rectangles on their layer, vias as vias at their origin.
set held 0
set segments 0
set vias 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
          incr vias
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr segments
        }
      }
    }
    odb::dbWire_destroy $wire
  } else {
    # A net without wires: a single pin, or a tie that abuts its cell
    incr bare
  }
  $net setSpecial
  incr held
}
puts "eco scratch: $held nets held ($segments segments, $vias vias; $bare without wires), [dict size $changed] to route"

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ECO_ROUTE_GUIDES)
file delete $::env(ECO_ROUTE_DRC)
detailed_route \
  -droute_end_iter $::env(ECO_ROUTE_ROUND_ITERATIONS) \
  -output_drc $::env(ECO_ROUTE_DRC) \
  -verbose 1
# The caller reads the violation report and decides.
if {![file exists $::env(ECO_ROUTE_DRC)]} {
  error "eco scratch: the router wrote no violation report"
}
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco scratch: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
write_db $::env(ECO_ROUTE_OUT)
