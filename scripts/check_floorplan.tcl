# Holds the placed design and the flow settings to the floorplan and scan targets.
# Run: openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_RESULTS and
# CHECK_REPORTS set to the flow's folders and CHECK_DATABASE to the placed database.
set failures 0
proc check {name condition {detail ""}} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}
proc finish {} {
  global failures
  puts "check_floorplan: $failures failed"
  exit [expr {$failures > 0}]
}

# Inputs
# A missing file fails the check instead of skipping what it would have shown.
set root [file normalize [file dirname [info script]]/..]
set results $::env(CHECK_RESULTS)
set config $root/flow/config.mk
set start_report $::env(CHECK_REPORTS)/4_scan_area.txt
set placed [file join $results $::env(CHECK_DATABASE)]
set sources $results/3_pdn_sources.txt
set signoff $root/signoff/lzxd_common.toml
foreach file [list $config $start_report $placed $sources $signoff] {
  check "file [file tail $file]" [file exists $file]
}
if {$failures} { finish }

# Flow settings
set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} { return "" }
  return [dict get $settings $key]
}
check "setting CORE_WIDTH" {[setting CORE_WIDTH] == 249.264} [setting CORE_WIDTH]
check "setting CORE_HEIGHT" {[setting CORE_HEIGHT] == 155.790} [setting CORE_HEIGHT]
check "setting SCAN_CHAINS" {[setting SCAN_CHAINS] == 8} [setting SCAN_CHAINS]
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
check "setting routing layers" {[regexp {^M[1-7]$} $low] && $high eq "M7"} "$low-$high"

# Start utilization
# The scan stage reports cells with scan flops, taps and macros over the core, the
# figure that the floorplan was sized for.
set stream [open $start_report]
set utilization ""
regexp {utilization_pct ([\d.]+)} [read $stream] -> utilization
close $stream
check "start utilization" {$utilization ne "" && abs($utilization - 52) <= 1.0} "$utilization%"

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Outline
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
check "die area" {$die_area >= 40400.0 && $die_area <= 40800.0} [format "%.1f um2" $die_area]
set aspect [expr {[$core dx] / double([$core dy])}]
check "core aspect" {abs($aspect - 1.6) <= 0.016} [format "%.3f" $aspect]

# Macros
# Each macro is flush with a core edge or at least 14 um from it, and its pin edge (west
# for R0 and MX, east for MY and R180) is never the flush one.
set edge_clearance [expr {14.0 * $dbu}]
set flush [expr {0.1 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check "macro count" {[llength $macros] == 12} [llength $macros]
set halo [expr {[setting MACRO_HALO] * $dbu}]
set history {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$core xMin]}]
  set east [expr {[$core xMax] - [$box xMax]}]
  set south [expr {[$box yMin] - [$core yMin]}]
  set north [expr {[$core yMax] - [$box yMax]}]
  check "macro $name placed" {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} [$inst getPlacementStatus]
  check "macro $name orientation" {$orient in {R0 MY MX R180}} $orient
  check "macro $name inside core" {min($west, $east, $south, $north) >= 0}
  set ok 1
  foreach distance [list $west $east $south $north] {
    if {$distance > $flush && $distance < $edge_clearance} { set ok 0 }
  }
  check "macro $name edge clearance" $ok [format "W %.2f E %.2f S %.2f N %.2f" \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$south / double($dbu)}] [expr {$north / double($dbu)}]]
  set pin_distance [expr {$orient in {R0 MX} ? $west : $east}]
  check "macro $name pins face the core" {$pin_distance >= $edge_clearance}
  switch $master {
    fakeram_256x128 {
      lappend history $inst
      check "macro $name in the history row" {$south <= $flush && $orient in {MX R180}} $orient
    }
    fakeram7_128x64 - fakeregfile_128x64 {
      check "macro $name on the north edge" {$north <= $flush && [$box xMax] < [$core xCenter]}
    }
    fakeregfile_64x64 {
      if {[string match *inbuf* $name]} {
        check "macro $name west and south of centre" {$west <= $flush && $orient eq "MY" && [$box yMax] <= [$core yCenter]}
      } else {
        check "macro $name on the north edge" {$north <= $flush && [$box xMax] < [$core xCenter]}
      }
    }
  }
}

# History row
# Four facing pairs around equal pin channels, ending at the east edge.
set history [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $history]
check "history banks" {[llength $history] == 8} [llength $history]
set channel [expr {[setting HISTORY_CHANNEL] * $dbu}]
for {set bank 0} {$bank < [llength $history] - 1} {incr bank} {
  set left [lindex $history $bank]
  set right [lindex $history [expr {$bank + 1}]]
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$bank % 2 == 0} {
    check "history pair $bank channel" {[$left getOrient] eq "R180" && [$right getOrient] eq "MX" && abs($gap - $channel) <= $flush} \
      [format "%.2f um" [expr {$gap / double($dbu)}]]
  } else {
    check "history pair boundary $bank" {$gap >= 0 && $gap <= $flush}
  }
}
check "history row ends at the east edge" {[$core xMax] - [[[lindex $history end] getBBox] xMax] <= $flush}

# Keep-outs
# No cell within the halo of a macro, and no macro over another.
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] inside the keep-out of [lindex $keepout 4]" }
    }
  }
}
check "macro keep-outs" {$intruders == 0} "$intruders cells"
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
check "macro overlaps" {$overlaps == 0} $overlaps

# Pins
# Every port on its interface's edge, and on no layer above M7.
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer > 7} { lappend wrong "$name on layer $layer" }
      if {[$pin_box xMin] <= [$die xMin]} { set side west }
      if {[$pin_box xMax] >= [$die xMax]} { set side east }
      if {[$pin_box yMax] >= [$die yMax]} { set side north }
      if {[$pin_box yMin] <= [$die yMin]} { set side south }
    }
  }
  switch -glob -- $name {
    s_axis_* - s_axil_* { set expected west }
    m_axis_* - irq { set expected east }
    default { set expected north }
  }
  if {$side ne $expected} { lappend wrong "$name on the [expr {$side eq {} ? {no} : $side}] edge" }
}
check "pin sides and layers" {[llength $wrong] == 0} [lrange $wrong 0 5]

# Signal routing layers
# Each routed net's wire is decoded segment by segment; a segment or via that names a layer
# above M7 counts.
set high_wires 0
set top_level [expr {[info exists ::env(CHECK_TOP_LEVEL)] ? $::env(CHECK_TOP_LEVEL) : 7}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
check "signal wires above M$top_level" {$high_wires == 0} $high_wires

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through scan inputs only, on one clock
# net, with buffers allowed between links and the scan output gate at the end.
# Synchronizer flops stay out of every chain.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^BUFx} $master] ||
              ([string match AND2* $master] && [[$iterm getMTerm] getName] eq "A")} {
      # buffers, and the scan output gate that test_mode opens
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}
proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [$net getName] }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
    return [clock_root [[$inst findITerm A] getNet]]
  }
  return [$inst getName]
}
set chained [dict create]
set chains [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check "chain $chain" 0 "no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set roots {}
  set length 0
  set ending ""
  set problem ""
  while {$length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads on [$net getName]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ending [$load getName]
      break
    }
    if {[string match *u_sync_* [$load getName]]} {
      set problem "synchronizer [$load getName] in the chain"
    }
    dict set chained [$load getName] $chain
    set root [clock_root [[$load findITerm CLK] getNet]]
    if {$root ni $roots} { lappend roots $root }
    incr length
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$load getName] drives nothing"
      break
    }
  }
  check "chain $chain" {$problem eq "" && $ending eq "scan_out\[$chain\]" && [llength $roots] == 1 && $length > 0} \
    "$length flops, clock [join $roots {, }], ends at $ending $problem"
}
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
check "every scan flop in a chain" {[llength $unchained] == 0} "[llength $unchained] left: [lrange $unchained 0 3]"
# A release ECO may add a flop outside the chains; CHECK_UNCHAINED gives a pattern for each
# one, and a pattern that matches no plain flop fails as well.
set allowed [expr {[info exists ::env(CHECK_UNCHAINED)] ? $::env(CHECK_UNCHAINED) : {}}]
set plain {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![string match *u_sync_* [$inst getName]]} {
    set listed 0
    foreach pattern $allowed {
      if {[string match $pattern [$inst getName]]} {
        dict incr matched $pattern
        set listed 1
      }
    }
    if {!$listed} {
      lappend plain [$inst getName]
    }
  }
}
check "no plain flop outside the synchronizers and the listed ones" {[llength $plain] == 0} "[llength $plain]: [lrange $plain 0 3]"
check "every listed flop outside the chains found" {[dict size $matched] == [llength $allowed]} \
  "[dict size $matched] of [llength $allowed]: [dict keys $matched]"

# Feed points
# The sign-off configuration feeds the grid at the same points as the flow's own drop run.
set stream [open $sources]
set built [lsort [lmap line [split [string trim [read $stream]] \n] {
  lassign $line net layer x y
  format "%s %s %.3f %.3f" $net $layer $x $y
}]]
close $stream
set stream [open $signoff]
set text [read $stream]
close $stream
set committed {}
foreach net {VDD VSS} {
  set first [string first "sources.$net" $text]
  if {$first < 0} continue
  set list [string range $text $first [string first "\n\]" $text $first]]
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]} $list] {
    lappend committed [format "%s %s %.3f %.3f" $net $layer $x $y]
  }
}
check "feed points in the sign-off configuration" {[lsort $committed] eq $built} \
  "[llength $committed] committed, [llength $built] built"

finish
