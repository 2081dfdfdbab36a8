# Scratch session of eco_route_changed.tcl: the changed nets routed with the other signal
# nets held. It reads the block as DEF, since turning nets into special nets on a database
# read from .odb crashed the router on this machine's OpenROAD.
#
# A held net whose wires come within ECO_ROUTE_NEAR um of a changed net's guides (the list
# ECO_ROUTE_ZONE) stays a regular net, its wires marked FIXED in the DEF: the router reads
# them exactly as it reads the database's own wires, keeps every rule against them, and
# never moves them (a FIXED wire also keeps every iteration in the router's incremental
# mode, which routes again only the nets that had no wires). Every other held net becomes
# a special net whose wires are special wires of the same shapes, which the router keeps as
# they are; it lies too far from the changed nets to meet their wires. Run 11 held every
# net as special wires, and the router's checks then missed violations that it finds on the
# database: on run 11's database, a check of a 40 um square found 17 corner-spacing
# violations with the wires as they are, the same 17 with every held wire FIXED, none with
# the held wires special and 7 others with their vias split into boxes (runs/run14_eco.rst).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed [dict create]
set list [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco scratch: no net $name in the DEF"
  }
  dict set changed $name 1
}
close $list

# The guides of a guide file: a dict from net name to its lines "x1 y1 x2 y2 layer"
proc eco_scratch_guides {path} {
  set guides [dict create]
  set in [open $path]
  set name ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} {
      set name ""
      continue
    }
    if {$name eq "" && [llength $line] == 1} {
      set name $line
      dict set guides $name {}
      continue
    }
    if {$name eq "" || [llength $line] != 5} {
      error "eco scratch: line not understood in $path: $line"
    }
    dict lappend guides $name $line
  }
  close $in
  return $guides
}

# The held nets near the changed ones (eco_route_near in eco_route_changed.tcl), whose
# wires the DEF gives as FIXED
set regular [dict create]
set list [open $::env(ECO_ROUTE_ZONE)]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco scratch: held net $name has no wires in the DEF"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    error "eco scratch: held net $name is not FIXED in the DEF"
  }
  dict set regular $name 1
}
close $list
set changed_guides [eco_scratch_guides $::env(ECO_ROUTE_GUIDES)]
dict for {name lines} $changed_guides {
  if {![dict exists $changed $name]} {
    error "eco scratch: the guides of $::env(ECO_ROUTE_GUIDES) name $name, which is not to be routed"
  }
}
set all_guides [eco_scratch_guides $::env(ECO_ROUTE_ALL_GUIDES)]
set guide_file [file rootname $::env(ECO_ROUTE_GUIDES)]_scratch.guide
set out [open $guide_file w]
foreach {source names} [list $changed_guides [dict keys $changed_guides] $all_guides [dict keys $regular]] {
  foreach name $names {
    puts $out $name
    puts $out "("
    foreach line [dict get $source $name] {
      puts $out $line
    }
    puts $out ")"
  }
}
close $out

# Every other signal net becomes special, its wire turned into special boxes of the same
# shapes: segments as rectangles on their layer, vias as vias at their origin.
set held 0
set segments 0
set vias 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]] || [dict exists $regular [$net getName]]} continue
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
puts "eco scratch: $held nets held as special wires ($segments segments, $vias vias; $bare without wires), [dict size $regular] held as regular nets within $::env(ECO_ROUTE_NEAR) um, [dict size $changed] to route"

set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $guide_file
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
