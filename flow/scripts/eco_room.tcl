# Room for the cells of a release ECO on a filled database

# Fill is taken out while new cells are legalised and placed again afterwards. The fill
# placer names each cell by its row and site, so that wherever no new cell landed the fill
# comes back with its names, and only the fill around new cells differs from the start.
proc eco_take_fill {block} {
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
      lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $fill] fill cells taken out"
  return $fill
}

proc eco_put_fill {block fill} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  set now [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  set changed {}
  foreach entry $fill {
    lassign $entry name master x y
    if {![dict exists $now $name] || [dict get $now $name] ne [list $master $x $y]} {
      lappend changed $name
    }
  }
  puts "eco: [dict size $now] fill cells placed, [llength $changed] of the start's fill cells changed: [lsort $changed]"
  return $changed
}

# Legalisation of the new cells alone
proc eco_legalise_new {block new_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] was not placed"
    }
  }
}

# The cell at the top of a clock net's buffer chain: the first driver that is not a buffer
# or an inverter
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

proc eco_nearest_leaf {block inst root} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  set roots [dict create]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set clock [$other findITerm CLK]
    if {$clock eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $roots $name]} {
      dict set roots $name [eco_clock_root $net]
    }
    if {[dict get $roots $name] ne $root} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "eco: no register of the tree under $root"
  }
  return $best
}
