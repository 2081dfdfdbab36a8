# Spare cells for metal-only ECOs
set stage_input 5_1_global.odb
source [file dirname [info script]]/load.tcl
if {[llength [get_cells -quiet spare_*]] > 0} {
  error "spares: $stage_input already holds spare cells"
}

# Group mix
set db [ord::get_db]
set mix {}
foreach {name count} $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spares: $name is on the dont-use list ($pattern)"
    }
  }
  lappend mix $master $count
}

# Logic per bin
set core [$block getCoreArea]
lassign $::env(SPARE_BINS) columns rows
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
proc bin_of {x y} {
  global core columns rows bin_width bin_height
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  return "$column $row"
}
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend logic [bin_of $x $y] [list $x $y]
}

# Groups per bin, by largest remainder
set groups $::env(SPARE_GROUPS)
set total [tcl::mathop::+ {*}[lmap cells [dict values $logic] {llength $cells}]]
set share [dict create]
set remainders {}
dict for {bin cells} $logic {
  set quota [expr {double($groups) * [llength $cells] / $total}]
  dict set share $bin [expr {int($quota)}]
  lappend remainders [list $bin [expr {$quota - int($quota)}]]
}
set missing [expr {$groups - [tcl::mathop::+ {*}[dict values $share]]}]
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$missing - 1}]] {
  dict incr share [lindex $item 0]
}

# Group width
set tie_masters [dict create lo [$db findMaster TIELOx1_ASAP7_75t_L] hi [$db findMaster TIEHIx1_ASAP7_75t_L]]
set width [expr {[[dict get $tie_masters lo] getWidth] + [[dict get $tie_masters hi] getWidth]}]
foreach {master count} $mix {
  incr width [expr {$count * [$master getWidth]}]
}

# Groups
# A bin with several groups is cut into that many slices of equal cell count along x, and
# each group goes to its slice's centroid, in the nearest row segment that holds it whole.
# Rows stop a halo short of every macro, so a group in a row is clear of the macros.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
set spares {}
set combinational {}
foreach bin [lsort [dict keys $share]] {
  set cells [lsort -integer -index 0 [dict get $logic $bin]]
  set slices [dict get $share $bin]
  for {set part 0} {$part < $slices} {incr part} {
    set slice [lrange $cells [expr {$part * [llength $cells] / $slices}] \
      [expr {($part + 1) * [llength $cells] / $slices - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap cell $slice {lindex $cell 0}]] / [llength $slice] - $width / 2}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $slice {lindex $cell 1}]] / [llength $slice]}]
    set best ""
    foreach segment [$block getRows] {
      set box [$segment getBBox]
      if {[$box dx] < $width} continue
      set left [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
      set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
      set distance [expr {abs($left - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set slot [list $left [$box yMin] [$segment getOrient]]
      }
    }
    lassign $slot left bottom orient

    set members {}
    dict for {value tie} $tie_masters {
      lappend members [list tie_spare_${group}_$value $tie]
      # A net named like a cell stops Yosys and the SPEF reader (run 18), so the tie
      # nets take a suffix.
      odb::dbNet_create $block tie_spare_${group}_${value}_net
    }
    set index 0
    foreach {master count} $mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend members [list spare_${group}_$index $master]
        lappend spares spare_${group}_$index
        if {![$master isSequential]} {
          lappend combinational spare_${group}_$index
        }
        incr index
      }
    }
    foreach member $members {
      lassign $member name master
      place_inst -name $name -cell [$master getName] -orientation $orient -status PLACED \
        -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
      incr left [$master getWidth]

      # Inputs of NOR, OR and buffer spares are tied high and all others low, the state of
      # least leakage in the L library. The flop's clock and data are tied low.
      set value [expr {[regexp {^(NOR|OR|BUF)} [$master getName]] ? "hi" : "lo"}]
      foreach iterm [[$block findInst $name] getITerms] {
        if {[string match tie_* $name] && [$iterm isOutputSignal]} {
          $iterm connect [$block findNet ${name}_net]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [$block findNet tie_spare_${group}_${value}_net]
        }
      }
    }
    incr group
  }
}
global_connect

# Repair and buffer removal must leave the combinational spares and the tie nets alone, so
# repair_tie_fanout keeps one tie cell of each value a group. The flops get no dont_touch,
# because the tree builder stops (ODB-0370) on a dont-touch flop whose clock pin it must
# reconnect. With their clocks tied, no repair step has a reason to change them.
set_dont_touch [get_cells $combinational]
set_dont_touch [get_nets tie_spare_*_net]

# Checks
set expected [expr {$groups * [tcl::mathop::+ {*}[lmap {master count} $mix {set count}]]}]
if {[llength [get_cells spare_*]] != $expected || $group != $groups} {
  error "spares: [llength [get_cells spare_*]] spares in $group groups, expected $expected in $groups"
}
foreach net [get_nets tie_spare_*] {
  if {[get_cells -quiet [get_full_name $net]] ne ""} {
    error "spares: net [get_full_name $net] has the name of a cell"
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach name $spares {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      error "spares: $name lies on [$macro getName] or its halo"
    }
  }
}

# Report
set report [open $::env(REPORTS_DIR)/5_2_spares.txt w]
set by_master [dict create]
set by_bin [dict create]
foreach name $spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  puts $report [format "%-12s %-22s %9.3f %9.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr by_master $master
  dict incr by_bin [bin_of $x $y]
}
puts $report "\nmaster                   spares"
dict for {master count} $by_master {
  puts $report [format "%-22s %8d" $master $count]
}
puts $report "\nbin (column row)  logic  groups  spares"
foreach bin [lsort [dict keys $logic]] {
  set placed [expr {[dict exists $by_bin $bin] ? [dict get $by_bin $bin] : 0}]
  puts $report [format "%-15s %7d %7d %7d" $bin [llength [dict get $logic $bin]] [dict get $share $bin] $placed]
}
puts $report "\ntotal $expected spares in $groups groups, [llength [get_cells tie_spare_*]] tie cells"
close $report

write_db $::env(RESULTS_DIR)/5_2_spares.odb
