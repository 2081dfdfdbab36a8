# Wire length per layer of each net that release 2.1 routed again, before (release 2.0's
# final database) and after (release 2.1's), for the floorplan page. Run from the project
# root:  openroad -no_init -no_splash -exit runs/spare_routes.tcl
set results build/flow/results/asap7/lzxd
set list [open $results/g8533_eco1/8_4_spare_eco_changed_nets.txt]
set names [split [string trim [read $list]] "\n"]
close $list
if {[llength $names] == 0} {
  error "spare_routes: no changed nets listed"
}

proc lengths {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set by_layer [dict create]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} continue
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set length [expr {max($dx, $dy) - min($dx, $dy)}]
      set layer [[$box getTechLayer] getName]
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + double($length) / $dbu}]
    }
  }
  return $by_layer
}

proc text {by_layer} {
  if {[dict size $by_layer] == 0} {
    return "none"
  }
  set total 0
  set parts {}
  foreach layer [lsort [dict keys $by_layer]] {
    set total [expr {$total + [dict get $by_layer $layer]}]
    lappend parts [format "%s %.1f" $layer [dict get $by_layer $layer]]
  }
  return [format "%.1f um (%s)" $total [join $parts ", "]]
}

set blocks {}
foreach variant {g8533 g8533_eco1} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $results/$variant/9_final.odb
  lappend blocks [[$db getChip] getBlock]
}
foreach name $names {
  lassign $blocks before after
  set pins [llength [[$after findNet $name] getITerms]]
  puts [format "%-26s %3d pins | before %s | after %s" $name $pins [text [lengths $before $name]] [text [lengths $after $name]]]
}
