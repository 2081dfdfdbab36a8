# Abstract LEF of lzxd read back as a macro and held to the floorplan; run by scripts/lef_check.sh
set report [open $::env(LEF_REPORT) w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

set failures {}
set passes {}
proc check {name condition detail} {
  global failures passes
  if {$condition} {
    lappend passes $name
  } else {
    lappend failures "$name: $detail"
  }
}

# Expected outline
set settings [dict create]
set stream [open $::env(LEF_CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
foreach key {CORE_WIDTH CORE_HEIGHT CORE_MARGIN} {
  if {![dict exists $settings $key] || ![string is double -strict [dict get $settings $key]]} {
    error "flow/config.mk gives no number for $key"
  }
}
set margin [dict get $settings CORE_MARGIN]
set die_width [expr {[dict get $settings CORE_WIDTH] + 2 * $margin}]
set die_height [expr {[dict get $settings CORE_HEIGHT] + 2 * $margin}]

# Macro
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_FILE)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster lzxd]
if {$master eq "NULL"} {
  error "$::env(LEF_FILE) defines no macro lzxd"
}
set width [$master getWidth]
set height [$master getHeight]
set outline_area [expr {wide($width) * $height}]

say "Abstract of lzxd: $::env(LEF_FILE)"
say [format "Size %.3f x %.3f um, class %s, origin (%s), expected %.3f x %.3f um from flow/config.mk" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [$master getType] [$master getOrigin] \
  $die_width $die_height]
check "size" [expr {$width == round($die_width * $dbu) && $height == round($die_height * $dbu)}] \
  [format "%.3f x %.3f um, not %.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  $die_width $die_height]
check "class" [expr {[$master getType] eq "BLOCK"}] "[$master getType], not BLOCK"
say ""

# Union area of rectangles, clipped to the outline
# The sweep runs over x, and in each slab between two edges the y intervals of the
# rectangles that span it are merged.
proc covered {boxes} {
  global width height
  set clipped {}
  set edges {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, 0)}]
    set y0 [expr {max($y0, 0)}]
    set x1 [expr {min($x1, $width)}]
    set y1 [expr {min($y1, $height)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend edges $x0 $x1
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set length 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $top} {
        incr length [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr length [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + wide($right - $left) * $length}]
  }
  return $area
}

# Pins
# Each pin's side is the outline edge that its shapes touch.
proc edge_of {box} {
  global width height
  lassign $box x0 y0 x1 y1
  set sides {}
  if {$x0 <= 0} { lappend sides west }
  if {$x1 >= $width} { lappend sides east }
  if {$y0 <= 0} { lappend sides south }
  if {$y1 >= $height} { lappend sides north }
  if {[llength $sides] == 0} { return inside }
  return [join $sides +]
}

# Sides and layers of the floorplan's pin table
proc expected {name} {
  switch -glob -- $name {
    s_axis_* - s_axil_* { return {west M4} }
    m_axis_* - irq { return {east M4} }
    clk_core - scan_clk - div_sync - rst_core_n - rst_dec_n - rst_in_n - test_mode - scan_* { return {north M5} }
  }
  return {}
}

set groups [dict create]
set pin_shapes [dict create]
set supply [dict create]
set signal_pins 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set use [$term getSigType]
  set layers {}
  set sides {}
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer ni $layers} { lappend layers $layer }
      dict lappend boxes $layer $shape
      set side [edge_of $shape]
      if {$side ni $sides} { lappend sides $side }
    }
  }
  if {$use in {POWER GROUND}} {
    dict set supply $name [dict create use $use direction [$term getIoType] boxes $boxes]
    continue
  }
  incr signal_pins
  set layers [lsort $layers]
  set sides [lsort $sides]
  set edge [expr {[llength $sides] ? [join $sides ,] : "none"}]

  # Position along the edge, for the report
  set along {}
  dict for {layer shapes} $boxes {
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      lappend along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    }
  }

  set base $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set key [list $base [$term getIoType] $use [join $layers ,] $edge]
  dict lappend groups $key [list $bit {*}$along]
  dict set pin_shapes $name [lsort [concat {*}[lmap {layer shapes} $boxes {lmap shape $shapes {list $layer {*}$shape}}]]]

  lassign [expected $name] want_side want_layer
  if {$want_side eq ""} {
    check "pin $name" 0 "not in the floorplan's pin table"
  } else {
    check "pin $name" [expr {$edge eq $want_side && $layers eq [list $want_layer]}] \
      "on the $edge edge on [join $layers ,], not the $want_side edge on $want_layer"
  }
}
check "signal pins found" [expr {$signal_pins > 0}] "none"

# Outline and pins of another release
# A grade that must drop into the same floorplan gives the database whose outline and pin
# shapes the abstract must repeat exactly (LEF_PINS_DATABASE).
if {[info exists ::env(LEF_PINS_DATABASE)] && $::env(LEF_PINS_DATABASE) ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(LEF_PINS_DATABASE)
  set reference [[$reference_db getChip] getBlock]
  set die [$reference getDieArea]
  set scale [expr {double($dbu) / [$reference getDbUnitsPerMicron]}]
  check "outline of $::env(LEF_PINS_DATABASE)" \
    [expr {round([$die dx] * $scale) == $width && round([$die dy] * $scale) == $height}] \
    [format "%.3f x %.3f um there" [expr {[$die dx] / ($dbu / $scale)}] [expr {[$die dy] / ($dbu / $scale)}]]
  set compared 0
  set reference_names {}
  foreach bterm [$reference getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend reference_names $name
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {round(([$box xMin] - [$die xMin]) * $scale)}] [expr {round(([$box yMin] - [$die yMin]) * $scale)}] \
          [expr {round(([$box xMax] - [$die xMin]) * $scale)}] [expr {round(([$box yMax] - [$die yMin]) * $scale)}]]
      }
    }
    if {![dict exists $pin_shapes $name]} {
      check "pin $name as in the reference" 0 "missing from the abstract"
      continue
    }
    check "pin $name as in the reference" [expr {[lsort $shapes] eq [dict get $pin_shapes $name]}] \
      "[dict get $pin_shapes $name] in the abstract, [lsort $shapes] in the reference"
    incr compared
  }
  foreach name [dict keys $pin_shapes] {
    if {$name ni $reference_names} {
      check "pin $name as in the reference" 0 "not a pin of the reference"
    }
  }
  check "reference pins found" [expr {$compared > 0}] "none"
  say "Reference $::env(LEF_PINS_DATABASE): $compared signal pins compared shape by shape"
  odb::dbDatabase_destroy $reference_db
}

say [format "%-20s %5s %-9s %-7s %-6s %-7s %s" pins count direction use layer edge "position (um)"]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key base direction use layers edge
  set members [dict get $groups $key]
  set bits [lsort -integer [lsearch -all -inline -not [lmap member $members { lindex $member 0 }] ""]]
  set name [expr {[llength $bits] ? "$base\[[lindex $bits 0]:[lindex $bits end]\]" : $base}]
  set positions [concat {*}[lmap member $members { lrange $member 1 end }]]
  set where -
  if {[llength $positions]} {
    set low [format %.3f [expr {[tcl::mathfunc::min {*}$positions] / double($dbu)}]]
    set high [format %.3f [expr {[tcl::mathfunc::max {*}$positions] / double($dbu)}]]
    set where [expr {$low eq $high ? $low : "$low to $high"}]
  }
  say [format "%-20s %5d %-9s %-7s %-6s %-7s %s" $name [llength $members] $direction $use $layers $edge $where]
}
foreach name [lsort [dict keys $supply]] {
  set term [dict get $supply $name]
  say [format "%-20s %5s %-9s %-7s %s" $name - [dict get $term direction] [dict get $term use] \
    [join [lsort [dict keys [dict get $term boxes]]] ,]]
}
say ""

# Obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
  if {[$box isVia]} continue
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tech [$db getTech]
set coverage [dict create]
say [format "%-8s %6s %9s %10s  %s" layer shapes coverage "open (um2)" "extent (um)"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} continue
  set shapes [dict get $obstructions $name]
  set area [covered $shapes]
  set extent {}
  foreach index {0 1 2 3} side {min min max max} {
    lappend extent [format %.3f [expr {[tcl::mathfunc::$side {*}[lmap shape $shapes { lindex $shape $index }]] \
      / double($dbu)}]]
  }
  say [format "%-8s %6d %8.3f%% %10.3f  (%s) to (%s)" $name [llength $shapes] [expr {100.0 * $area / $outline_area}] \
    [expr {($outline_area - $area) / double($dbu * $dbu)}] [join [lrange $extent 0 1] {, }] \
    [join [lrange $extent 2 3] {, }]]
  dict set coverage $name $area
}
say ""

# Signal layers and the supply mesh
# M1 to M7 carry the block's own signals, so the parent must not route over any part of it
# there. M8 and M9 hold the supply mesh, which the SoC reaches through supply pins, or which
# is at least blocked off.
for {set level 1} {$level <= 9} {incr level} {
  set name [[$tech findRoutingLayer $level] getName]
  set area 0
  if {[dict exists $coverage $name]} {
    set area [dict get $coverage $name]
  }
  set full [expr {$area == $outline_area}]
  set percent [format "%.3f%% (%.3f um2 open)" [expr {100.0 * $area / $outline_area}] \
    [expr {($outline_area - $area) / double($dbu * $dbu)}]]
  if {$level <= 7} {
    check "obstruction $name" $full "covers $percent of the block"
    continue
  }
  set pins {}
  foreach net {VDD VSS} {
    if {[dict exists $supply $net] && [dict exists [dict get $supply $net] boxes $name]} {
      set shapes [dict get [dict get $supply $net] boxes $name]
      lappend pins $net
      say [format "%s %s: %d shapes covering %.1f%% of the block" $net $name [llength $shapes] \
        [expr {100.0 * [covered $shapes] / $outline_area}]]
    }
  }
  check "supply on $name" [expr {$full || [llength $pins] == 2}] \
    "[expr {[llength $pins] ? [join $pins { and }] : {no supply}}] pins, obstruction covers $percent of the block"
}
say ""

set pin_passes [llength [lsearch -all $passes "pin *"]]
say "PASS pins: $pin_passes of $signal_pins signal pins on the side and layer of the floorplan"
foreach name [lsearch -all -inline -not $passes "pin *"] {
  say "PASS $name"
}
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL $failure"
  }
  say "LEF CHECK FAIL"
  close $report
  exit 1
}
say "LEF CHECK PASS"
close $report
exit 0
