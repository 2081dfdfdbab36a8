# Bookkeeping of the ECO sessions: which cells and nets a repair changed

# Master, place and pin count of every cell and net before a repair
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return [list $cells $nets]
}

# A swap between threshold-voltage flavours of one cell keeps its outline and pins, so
# its wires stand.
proc eco_flavour_swap {before after} {
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} base_after
  return [expr {$base_before eq $base_after}]
}

# Cells that are new, moved or of another outline since the snapshot
proc eco_changed_cells {block snapshot} {
  lassign $snapshot cells nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $cells $name] master location
    set now [[$inst getMaster] getName]
    if {$location ne [$inst getLocation] || ($master ne $now && ![eco_flavour_swap $master $now])} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets to route again: those on changed cells, and those whose pins came or went
proc eco_changed_nets {block snapshot changed} {
  lassign $snapshot cells nets
  set result [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set result [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $nets $name] || [dict get $nets $name] != $pins} {
      dict set result $name $net
    }
  }
  return $result
}

# Cells that the repair left as they were, or swapped for another flavour, are locked, so that legalisation moves
# only the changed ones, and set free again afterwards.
proc eco_legalise {block snapshot} {
  lassign $snapshot cells nets
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [eco_flavour_swap [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Hold by flavour swaps
# A cell on a path that misses hold is swapped for its next slower flavour (SL to L, L to
# R), which keeps its outline and pins, so the routing stands and no net is routed again.
# A swap stays only if the endpoint's hold slack rises and the command prefix 'check',
# called with the instance name, accepts the cell's setup slack.
proc eco_slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}

# A path's end: an instance pin or an output port
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc eco_hold_swaps {margin check} {
  set swapped 0
  set tried [dict create]
  for {set round 0} {$round < 40} {incr round} {
    # The paths are read out first, since a swap invalidates the path objects.
    set todo {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 \
        -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend todo [list [get_full_name [get_property $path endpoint]] $cells]
    }
    if {[llength $todo] == 0} break
    set progress 0
    foreach entry $todo {
      lassign $entry endpoint cells
      set before [get_property [eco_pin $endpoint] slack_min]
      if {$before >= $margin} continue
      foreach name $cells {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [get_property [get_cells $name] ref_name]
        set slower [eco_slower $master]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
        replace_cell $name [lindex [get_lib_cells */$slower] 0]
        if {[get_property [eco_pin $endpoint] slack_min] > $before && [{*}$check $name]} {
          incr swapped
          set progress 1
          break
        }
        replace_cell $name [lindex [get_lib_cells */$master] 0]
      }
    }
    if {!$progress} break
  }
  return $swapped
}

# Setup check of a swap in a session of the slow corner: no output pin of the cell falls
# below the margin.
proc eco_setup_check_here {margin name} {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} { return 0 }
  }
  return 1
}

# Setup check of a swap in a session of the fast corner, from the slack that the slow
# session wrote for the cell: a slower flavour costs a cell some picoseconds at SS, so the
# cell needs the guard in hand.
proc eco_setup_check_file {slacks guard name} {
  return [expr {[dict exists $slacks $name] && [dict get $slacks $name] >= $guard}]
}

# Setup by flavour swaps on the routed database
# A cell on a path that misses the setup margin at SS is swapped for its next faster
# flavour (R to L, L to SL). The outline and pins stay, so the routing and the extracted
# parasitics stand. Registers, clock gates and the clock tree's cells are left alone, since
# a register's clock-to-output and the tree's insertion are balanced and recorded elsewhere.
# A swap stays only if the endpoint's setup slack rises.
proc eco_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return [expr {$flavour eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

proc eco_swappable_for_setup {name master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} { return 0 }
  if {[regexp {^clk} $name]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

# Returns the list of swaps, each {instance old_master new_master}.
proc eco_setup_swaps {margin} {
  set swaps {}
  set tried [dict create]
  for {set round 0} {$round < 40} {incr round} {
    # The paths are read out first, since a swap invalidates the path objects. Each
    # path's cells are ordered by their stage delay, largest first.
    set todo {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 \
        -endpoint_path_count 1 -sort_by_slack] {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend todo [list [get_full_name [get_property $path endpoint]] \
        [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]]
    }
    if {[llength $todo] == 0} break
    set progress 0
    foreach entry $todo {
      lassign $entry endpoint cells
      foreach name $cells {
        set before [get_property [eco_pin $endpoint] slack_max]
        if {$before >= $margin} break
        set master [get_property [get_cells $name] ref_name]
        if {[dict exists $tried "$name $master"]} continue
        dict set tried "$name $master" 1
        if {![eco_swappable_for_setup $name $master]} continue
        set faster [eco_faster $master]
        if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} continue
        replace_cell $name [lindex [get_lib_cells */$faster] 0]
        if {[get_property [eco_pin $endpoint] slack_max] > $before} {
          lappend swaps [list $name $master $faster]
          set progress 1
        } else {
          replace_cell $name [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    if {!$progress} break
  }
  return $swaps
}

# Electrical repair of data nets by the extraction
# repair_design judges slew on its own estimates, and on the extracted routed database it
# has none (EST-0027, wire load models): in run 7 it left a BUFx10 with 43 loads whose far
# pins read 314.4 ps at SS and 326.2 ps at FF against 320 ps. Here the pins are taken from
# the timing report under a limit tightened by the margin, and each net's sinks are split:
# the half farther from the driver moves behind a new ECO_SPLIT_BUFFER at their centroid,
# fed from the net itself. A net with one sink gets a repeater halfway. It runs ahead of repair_design,
# while every net still has its extracted parasitics. Returns the number of nets changed.
proc eco_slew_pins {margin} {
  # The library's limit, from the report of the worst pin
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> limit]} break
  }
  if {$limit eq ""} {
    error "eco: no slew limit read from the timing report"
  }
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit_here slew]} {
      error "eco: unread slew report line: $line"
    }
    lappend pins [list $pin $slew]
  }
  puts [format "eco: %d pins above %.1f ps of slew (limit %.1f ps less %s%%)" [llength $pins] \
    [expr {$limit * (1.0 - $margin / 100.0)}] $limit $margin]
  return $pins
}

proc eco_split_slew_nets {block margin prefix} {
  set nets [dict create]
  foreach entry [eco_slew_pins $margin] {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
      dict set nets [$net getName] $slew
    }
  }
  set count 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] < 1 || [llength [$net getBTerms]] > 0} {
      puts [format "eco: net %s at %s ps left as it is (no cell driver, or a port)" $name $slew]
      continue
    }
    set inst [$driver getInst]
    if {[llength $sinks] == 1} {
      # One sink: a repeater halfway along the net
      set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
      set new_name "${prefix}_$count"
      set buffer [odb::dbInst_create $block $master $new_name]
      set branch [odb::dbNet_create $block ${new_name}_net]
      set sink [lindex $sinks 0]
      set a [$inst getBBox]
      set b [$sink getBBox]
      $sink disconnect
      $sink connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4}] \
        [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4}]
      $buffer setPlacementStatus PLACED
      puts [format "eco: net %s at %s ps gets a repeater %s (%s)" $name $slew $new_name [$master getName]]
      incr count
      continue
    }
    # The new buffer is fed from the net itself. Run 8 fed a buffer driver's copy from the
    # driver's input instead, and that net, behind an INVx1, then drove three BUFx10 and
    # read 365.5 ps at SS in the sign-off.
    set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
    set feed $net
    set points {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set ordered [lsort -integer -index $axis $points]
    set box [$inst getBBox]
    set driver_pos [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set moving [expr {abs($driver_pos - [lindex [lindex $low end] $axis]) > abs($driver_pos - [lindex [lindex $high 0] $axis]) ? $low : $high}]
    set new_name "${prefix}_$count"
    set buffer [odb::dbInst_create $block $master $new_name]
    set branch [odb::dbNet_create $block ${new_name}_net]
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
    puts [format "eco: net %s at %s ps split, %d of %d sinks to %s (%s)" $name $slew \
      [llength $moving] [llength $sinks] $new_name [$master getName]]
    incr count
  }
  return $count
}
