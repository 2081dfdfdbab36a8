# Detailed routing of the changed nets alone, every other wire of the block held
#
# On a routed database OpenROAD's detailed router takes up every net that has guides, and
# with the other nets' guides cleared it still stopped at a pin of an untouched net without
# an access point (DRT-1231) and left hundreds of violations away from the change. So the
# changed nets are routed in a scratch session of their own: the block is written as DEF,
# read there, every other signal net becomes a special net whose wires are special wires of
# the same shapes (which the router keeps as they are and routes around), and the router
# routes the changed nets on the guides of the stage's incremental global route. Their
# wires are then copied into the stage's database and compared shape for shape. Every
# other net keeps its wires exactly as release 1.0 left them.
set ::eco_route_dir [file dirname [file normalize [info script]]]

# The opcodes and shapes of a wire, to compare a copy with its source
proc eco_wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set out {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 2 - 3 { lappend out [list path $opcode [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend out [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend out [list point {*}[$decoder getPoint]] }
      5 { lappend out [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend out [list via [[$decoder getVia] getName]] }
      7 { lappend out [list tech_via [[$decoder getTechVia] getName]] }
      8 { lappend out rect }
      9 - 10 { lappend out [list term $opcode] }
      11 { lappend out [list rule [[$decoder getRule] getName]] }
      12 { break }
      default { error "eco: wire opcode $opcode not known" }
    }
  }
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
        lappend out [list via_shape [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend out [list segment [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $out
}

# The shapes of a wire in a canonical order: what a net's wires cover, whatever the order
# and the opcodes with which a writer encoded them
proc eco_wire_geometry {wire} {
  set out {}
  foreach entry [eco_wire_text $wire] {
    if {[lindex $entry 0] in {via_shape segment}} {
      lappend out $entry
    }
  }
  return [lsort $out]
}

# The nets of the pins that a scratch session's log names without an access point
# (DRT-1231); the router names a pin as the database does
proc eco_scratch_access_nets {block log} {
  set in [open $log]
  set text [read $in]
  close $in
  set nets {}
  foreach line [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]] {
    set pin [lindex [split $line " "] 1]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not a connected pin"
    }
    lappend nets [[$iterm getNet] getName]
  }
  return [lsort -unique $nets]
}

# The held nets whose wires come within ECO_ROUTE_NEAR um of the guides in the guide file
# path (the nets to route), leaving out those in skip (a dict). Returns a list of names.
proc eco_route_near {block path skip} {
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round($::env(ECO_ROUTE_NEAR) * $dbu)}]
  set bin [expr {4 * $dbu}]
  set boxes {}
  set grid [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2
    set index [llength $boxes]
    set box [list [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]]
    lappend boxes $box
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend grid $bx,$by $index
      }
    }
  }
  close $in
  if {[llength $boxes] == 0} {
    error "eco: no guide boxes in $path"
  }
  set result {}
  set path_item [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $skip $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path_item]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach index [dict get $grid $bx,$by] {
              lassign [lindex $boxes $index] a1 b1 a2 b2
              if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend result $name
    }
  }
  return $result
}

# The DEF at path with the wires of the nets in fixed (a dict) marked FIXED instead of
# ROUTED. Returns the number of nets marked.
proc eco_route_fix_def {path fixed} {
  set in [open $path]
  set out [open $path.new w]
  set in_nets 0
  set name ""
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      if {[regexp {^\s+- (\S+)} $line -> here]} {
        set name $here
      }
      if {[dict exists $fixed $name] && [string first "+ ROUTED " $line] >= 0} {
        set line [string map {"+ ROUTED " "+ FIXED "} $line]
        incr count
      }
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $path.new $path
  if {$count != [dict size $fixed]} {
    error "eco: [dict size $fixed] nets to mark FIXED in $path, $count marked"
  }
  return $count
}

# The guides of the nets in wanted, taken from the file that write_guides wrote
proc eco_route_guides {block all path wanted} {
  set in [open $all]
  set out [open $path w]
  set guided [dict create]
  set keep 0
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ")"} {
      if {$keep} { puts $out $line }
      if {$line eq ")"} { set keep 0 }
      continue
    }
    if {[string first " " $line] < 0} {
      set keep [dict exists $wanted $line]
      if {$keep} {
        dict set guided $line 1
        puts $out $line
      }
      continue
    }
    if {$keep} { puts $out $line }
  }
  close $in
  close $out
  set unguided {}
  foreach name [dict keys $wanted] {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && ![dict exists $guided $name]} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "eco: no guides for [llength $unguided] nets to route: [lrange $unguided 0 9]"
  }
}

# The cells that release 1.0's database (ECO_START, from the results folder) does not
# have, fill left out
proc eco_new_cells {block} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db [file join $::env(RESULTS_DIR) $::env(ECO_START)]
  set start [[$start_db getChip] getBlock]
  set new {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} continue
    if {[$start findInst [$inst getName]] eq "NULL"} {
      lappend new $inst
    }
  }
  odb::dbDatabase_destroy $start_db
  return $new
}

# Held nets whose wires overlap a new cell on a layer where the cell has shapes of its own
# (its signal pins and obstructions). A new cell stands where only fill stood, and a wire
# of release 1.0 may cross it: the added register has M2 and V1 obstructions, and in run 11
# a release 1.0 wire on M2 over it was a short that the router, which takes both as fixed,
# did not report. Such nets are routed again with the changed ones; a net's wires over the
# pins of a cell that it connects are its own. Returns a dict from net name to the cell
# that it crosses.
proc eco_route_blocked {block names new_cells} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set cells [dict create]
  set grid [dict create]
  set index 0
  foreach inst $new_cells {
    set master [$inst getMaster]
    set layers [dict create]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
          }
        }
      }
    }
    set own {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend own [$net getName]
      }
    }
    set box [$inst getBBox]
    dict set cells $index [list [dict keys $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $own]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend grid $bx,$by $index
      }
    }
    incr index
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set via_boxes [dict create]
  set blocked [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $wanted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit ""
    while {$hit eq "" && [$paths getNextPath $path]} {
      while {$hit eq "" && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set pieces {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_name [$via getName]
          if {![dict exists $via_boxes $via_name]} {
            set list {}
            foreach box [$via getBoxes] {
              lappend list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            dict set via_boxes $via_name $list
          }
          lassign [$shape getViaXY] x y
          foreach piece [dict get $via_boxes $via_name] {
            lassign $piece layer x1 y1 x2 y2
            lappend pieces [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        } else {
          lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach piece $pieces {
          lassign $piece layer x1 y1 x2 y2
          for {set bx [expr {$x1 / $bin}]} {$hit eq "" && $bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$hit eq "" && $by <= $y2 / $bin} {incr by} {
              if {![dict exists $grid $bx,$by]} continue
              foreach candidate [dict get $grid $bx,$by] {
                lassign [dict get $cells $candidate] cell_layers cx1 cy1 cx2 cy2 cell_name own
                if {[lsearch -exact $cell_layers $layer] < 0} continue
                # A net reaches the pins of the cells that it connects.
                if {[lsearch -exact $own [$net getName]] >= 0} continue
                if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                  set hit $cell_name
                  break
                }
              }
            }
          }
          if {$hit ne ""} break
        }
      }
    }
    if {$hit ne ""} {
      dict set blocked [$net getName] $hit
    }
  }
  return $blocked
}

# One routing of the nets in names in the scratch session, with its rounds: where the
# router leaves violations against a held net (a wire of release 1.0 over a new cell's
# pin), that net is released and routed as well in a further round, up to
# ECO_ROUTE_ROUNDS rounds of ECO_ROUTE_ROUND_ITERATIONS router iterations each. The wires
# are then copied into this database and compared with their source. Returns the nets
# routed, the released ones included.
proc eco_route_scratch {block names prefix} {
  set dir $::env(RESULTS_DIR)
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  set ::env(ECO_ROUTE_DEF) $dir/${prefix}_held.def
  set ::env(ECO_ROUTE_GUIDES) $dir/${prefix}_changed.guide
  set ::env(ECO_ROUTE_NETS) $dir/${prefix}_changed_nets.txt
  set ::env(ECO_ROUTE_OUT) $dir/${prefix}_scratch.odb
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/${prefix}_drc.rpt
  set ::env(ECO_ROUTE_ZONE) $dir/${prefix}_near_nets.txt
  set scratch_log $::env(LOG_DIR)/${prefix}_scratch.log
  # Held nets with a pin that the router found without an access point in an earlier run
  # (ECO_ROUTE_HOLD_NETS) are held as special wires from the first attempt.
  set hold [dict create]
  foreach name $::env(ECO_ROUTE_HOLD_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: ECO_ROUTE_HOLD_NETS names $name, which is not a net"
    }
    dict set hold $name 1
  }
  for {set round 1} {1} {incr round} {
    set wanted [dict create]
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set wanted $name 1
    }
    eco_route_guides $block $::env(ECO_ROUTE_ALL_GUIDES) $::env(ECO_ROUTE_GUIDES) $wanted
    set list [open $::env(ECO_ROUTE_NETS) w]
    puts $list [join $names "\n"]
    close $list
    # The scratch session. A held regular net with a pin that the router finds without an
    # access point (DRT-1231) is held as special wires in a further attempt.
    for {set attempt 1} {1} {incr attempt} {
      # Held nets near the nets to route: FIXED regular nets in the scratch session
      set skip $wanted
      foreach name [dict keys $hold] {
        dict set skip $name 1
      }
      set zone [dict create]
      foreach name [eco_route_near $block $::env(ECO_ROUTE_GUIDES) $skip] {
        dict set zone $name 1
      }
      set list [open $::env(ECO_ROUTE_ZONE) w]
      puts $list [join [dict keys $zone] "\n"]
      close $list
      write_def $::env(ECO_ROUTE_DEF)
      eco_route_fix_def $::env(ECO_ROUTE_DEF) $zone
      puts "eco: [dict size $zone] held nets within $::env(ECO_ROUTE_NEAR) um of the nets to route are FIXED regular nets in the scratch session"
      file delete $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_DRC) $scratch_log
      puts "eco: round $round, attempt $attempt, routing [llength $names] nets in a scratch session"
      set failed [catch {exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
          $::eco_route_dir/eco_route_scratch.tcl >& $scratch_log} message]
      set in [open $scratch_log]
      puts [read $in]
      close $in
      if {!$failed} break
      set more_hold {}
      foreach name [eco_scratch_access_nets $block $scratch_log] {
        if {![dict exists $wanted $name] && ![dict exists $hold $name]} {
          lappend more_hold $name
        }
      }
      if {[llength $more_hold] == 0 || $attempt >= $::env(ECO_ROUTE_ACCESS_ATTEMPTS)} {
        error "eco: the scratch routing session failed: $message"
      }
      puts "eco: pins without an access point on held nets; holding as special wires: $more_hold"
      foreach name $more_hold {
        dict set hold $name 1
      }
    }
    foreach file [list $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_DRC)] {
      if {![file exists $file]} {
        error "eco: the scratch routing session wrote no $file"
      }
    }
    if {[file size $::env(ECO_ROUTE_DRC)] == 0} break

    # Violations: the held signal nets among their sources are released. A violation
    # between two held nets is release 1.0's and stays as it was (the router's check on
    # this database, below, looks at every net that this stage changes).
    lassign [eco_route_violations $block $::env(ECO_ROUTE_DRC) $wanted] count touched more
    if {$count == 0} {
      error "eco: the router's violation report $::env(ECO_ROUTE_DRC) is not empty but names no violation"
    }
    if {[llength $touched] == 0} {
      puts "eco: round $round left $count violations, none of them on a net routed here"
      break
    }
    if {[llength $more] == 0 || $round >= $::env(ECO_ROUTE_ROUNDS)} {
      error "eco: $count violations left after round $round, see $::env(ECO_ROUTE_DRC)"
    }
    puts "eco: round $round left $count violations; releasing [llength $more] held nets: $more"
    set names [lsort -unique [concat $names $more]]
  }

  # The routed wires, copied into this database and compared with their source
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $::env(ECO_ROUTE_OUT)
  set scratch [[$scratch_db getChip] getBlock]
  set copied 0
  set differ {}
  foreach name $names {
    set source_net [$scratch findNet $name]
    if {$source_net eq "NULL"} {
      error "eco: the scratch session has no net $name"
    }
    set source [$source_net getWire]
    if {$source eq "NULL"} {
      set net [$block findNet $name]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco: the scratch session left $name without wires"
      }
      continue
    }
    set net [$block findNet $name]
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[eco_wire_text $wire] ne [eco_wire_text $source]} {
      lappend differ $name
    }
    incr copied
  }
  # The held nets that were FIXED regular nets in the scratch session keep their wires
  # there; a difference would be the router's, and stops the stage.
  set list [open $::env(ECO_ROUTE_ZONE)]
  set near [split [string trim [read $list]] "\n"]
  close $list
  set moved {}
  foreach name $near {
    if {$name eq ""} continue
    set source_net [$scratch findNet $name]
    set net [$block findNet $name]
    if {$source_net eq "NULL" || $net eq "NULL"} {
      error "eco: held net $name is missing from the scratch session or this database"
    }
    set source [$source_net getWire]
    set wire [$net getWire]
    if {$source eq "NULL" || $wire eq "NULL" || [eco_wire_geometry $source] ne [eco_wire_geometry $wire]} {
      lappend moved $name
    }
  }
  odb::dbDatabase_destroy $scratch_db
  if {[llength $differ]} {
    error "eco: the copied wires of [llength $differ] nets differ from the scratch session's: [lrange $differ 0 9]"
  }
  if {[llength $moved]} {
    error "eco: the wires of [llength $moved] FIXED held nets differ in the scratch session: [lrange $moved 0 9]"
  }
  puts "eco: [llength $near] FIXED held nets kept their wires in the scratch session"
  file delete $::env(ECO_ROUTE_DEF) $::env(ECO_ROUTE_OUT)
  puts "eco: wires of $copied nets copied from the scratch session in $round rounds"
  return $names
}

# A router violation report (detailed_route -output_drc or drt::check_drc): the number of
# violations, the nets of routed (a dict) that they name, and the other signal nets that
# they name. A violation whose only source is one routed net (within one net's own shapes)
# is left out of both lists and printed: the router's check finds the same class on
# release 1.0's signed-off database (same-net spacing and end-of-line markers on M3 at the
# history macros' pins, 15 in a 12 um square around them), and routing the net again gave
# the same wires in run 14; the sign-off's routing check judges them.
proc eco_route_violations {block path routed} {
  set count 0
  set touched [dict create]
  set others [dict create]
  set own [dict create]
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
      set type [string trim [string range [string trim $line] 15 end]]
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set mine {}
    set foreign {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[dict exists $routed $name]} {
        lappend mine $name
      } else {
        lappend foreign $name
      }
    }
    if {[llength $sources] == 1 && [llength $mine] == 1} {
      dict lappend own [lindex $mine 0] $type
      continue
    }
    foreach name $mine {
      dict set touched $name 1
    }
    # A violation between two held nets is release 1.0's and stays as it was.
    if {[llength $mine]} {
      foreach name $foreign {
        dict set others $name 1
      }
    }
  }
  close $report
  dict for {name types} $own {
    puts "eco: $path: within $name's own shapes only, left to the sign-off: [lsort -unique $types]"
  }
  return [list $count [dict keys $touched] [dict keys $others]]
}

# The bounding box of a wire's shapes, or "" for a wire without shapes
proc eco_wire_box {wire} {
  set box ""
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set here [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $here
      } else {
        lassign $box x1 y1 x2 y2
        lassign $here a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
      }
    }
  }
  return $box
}

# The router's own check (drt::check_drc) of the routed nets' surroundings, in a session of
# its own on a copy of this database, in strips of ECO_CHECK_STRIP um. The scratch router
# keeps held nets as special wires, and against those it does not enforce every rule that
# the router keeps between signal nets: in run 11 it left 32 corner-spacing violations
# between new wires and release 1.0's, which this check finds. Returns the number of
# violations that name a routed net, those nets and the held nets that they name.
proc eco_route_check {block routed prefix} {
  set dir $::env(RESULTS_DIR)
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {int($::env(ECO_CHECK_STRIP) * $dbu)}]
  set margin [expr {$dbu}]
  set die [$block getDieArea]
  set spans [dict create]
  foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set box [eco_wire_box $wire]
    if {$box eq ""} continue
    lassign $box bx1 by1 bx2 by2
    set x1 [expr {max([$die xMin], $bx1 - $margin)}]
    set x2 [expr {min([$die xMax], $bx2 + $margin)}]
    set y1 [expr {max([$die yMin], $by1 - $margin)}]
    set y2 [expr {min([$die yMax], $by2 + $margin)}]
    for {set column [expr {($x1 - [$die xMin]) / $strip}]} {$column <= ($x2 - [$die xMin]) / $strip} {incr column} {
      if {[dict exists $spans $column]} {
        lassign [dict get $spans $column] low high
        dict set spans $column [list [expr {min($low, $y1)}] [expr {max($high, $y2)}]]
      } else {
        dict set spans $column [list $y1 $y2]
      }
    }
  }
  set list [open $dir/${prefix}_check_boxes.txt w]
  foreach column [lsort -integer [dict keys $spans]] {
    lassign [dict get $spans $column] y1 y2
    set x1 [expr {[$die xMin] + $column * $strip}]
    set x2 [expr {min([$die xMax], $x1 + $strip)}]
    puts $list "$x1 $y1 $x2 $y2"
  }
  close $list
  set ::env(ECO_CHECK_DB) $dir/${prefix}_check.odb
  set ::env(ECO_CHECK_BOXES) $dir/${prefix}_check_boxes.txt
  set ::env(ECO_CHECK_REPORT) $::env(REPORTS_DIR)/${prefix}_check.rpt
  file delete $::env(ECO_CHECK_REPORT)
  write_db $::env(ECO_CHECK_DB)
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  puts "eco: the router's check on [dict size $spans] strips around [dict size $routed] routed nets"
  if {[catch {exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::eco_route_dir/eco_check_session.tcl >@ stdout 2>@ stderr} message]} {
    error "eco: the check session failed: $message"
  }
  if {![file exists $::env(ECO_CHECK_REPORT)]} {
    error "eco: the check session wrote no $::env(ECO_CHECK_REPORT)"
  }
  file delete $::env(ECO_CHECK_DB)
  lassign [eco_route_violations $block $::env(ECO_CHECK_REPORT) $routed] count touched others
  return [list [llength $touched] $touched $others]
}

# Route the nets named in names (prefix names the files). Each pass routes its nets in the
# scratch session and checks the result with the router's own check; the nets that a
# violation names, the held ones included, are routed again in the next pass, up to
# ECO_ROUTE_PASSES passes.
proc eco_route_changed {block names prefix} {
  set dir $::env(RESULTS_DIR)
  set names [lsort -unique $names]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route"
    }
    if {[$net isSpecial]} {
      error "eco: $name is a special net"
    }
  }
  # The guides of every net, from this session's incremental global route
  set ::env(ECO_ROUTE_ALL_GUIDES) $dir/${prefix}_all.guide
  write_guides $::env(ECO_ROUTE_ALL_GUIDES)

  # Held nets over the new cells' own shapes go with the changed ones from the start.
  set changed [dict create]
  foreach name $names {
    dict set changed $name 1
  }
  set blocked [eco_route_blocked $block $names [eco_new_cells $block]]
  if {[dict size $blocked]} {
    puts "eco: releasing [dict size $blocked] held nets that cross a new cell's own shapes: $blocked"
    set names [lsort -unique [concat $names [dict keys $blocked]]]
  }

  set routed [dict create]
  set todo $names
  for {set pass 1} {1} {incr pass} {
    foreach name [eco_route_scratch $block $todo ${prefix}_pass$pass] {
      dict set routed $name 1
    }
    lassign [eco_route_check $block $routed ${prefix}_pass$pass] count touched others
    puts "eco: pass $pass: the router's check names $count routed nets and [llength $others] held nets"
    if {$count == 0} break
    if {$pass >= $::env(ECO_ROUTE_PASSES)} {
      error "eco: violations on $count routed nets after pass $pass, see $::env(REPORTS_DIR)/${prefix}_pass${pass}_check.rpt"
    }
    puts "eco: routing again: $touched; releasing: $others"
    set todo [lsort -unique [concat $touched $others]]
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the copy"
  }
  file delete $::env(ECO_ROUTE_ALL_GUIDES)
  set released {}
  foreach name [lsort [dict keys $routed]] {
    if {![dict exists $changed $name]} {
      lappend released $name
    }
  }
  set list [open $dir/${prefix}_changed_nets.txt w]
  puts $list [join [lsort [dict keys $routed]] "\n"]
  close $list
  set list [open $dir/${prefix}_released_nets.txt w]
  puts $list [join $released "\n"]
  close $list
  puts "eco: [dict size $routed] nets routed in $pass passes, [llength $released] of them released held nets; every other net kept its wires"
}

# The signal nets whose wires differ from those of release 1.0's database (ECO_START), for
# the stage's report; the sign-off's frozen check counts them on its own
proc eco_rerouted_nets {block} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db [file join $::env(RESULTS_DIR) $::env(ECO_START)]
  set start [[$start_db getChip] getBlock]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set other [$start findNet [$net getName]]
    set other_wire [expr {$other eq "NULL" ? "NULL" : [$other getWire]}]
    if {$wire eq "NULL" && $other_wire eq "NULL"} continue
    if {$wire eq "NULL" || $other_wire eq "NULL"
        || [eco_wire_text $wire] ne [eco_wire_text $other_wire]} {
      lappend changed [$net getName]
    }
  }
  odb::dbDatabase_destroy $start_db
  return $changed
}
