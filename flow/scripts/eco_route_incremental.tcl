# Detailed routing of the changed nets on the routed database, in the router's incremental
# mode (ECO1_ROUTE = incremental in eco1_settings.mk)
#
# A net whose wires stand in the database is initial routing to the detailed router: its
# first three iterations route only the nets without wires, against all the others as
# they are, and check the whole block. Only where a violation then stands may a later
# iteration take up a neighbour. Every net is a regular net here, so the router keeps all
# its rules against the kept wires, corner spacing included (run 11's scratch session held
# them as special wires, against which it does not keep that rule).
#
# On release 1.0's database the router stopped at a pin of an untouched net without an
# access point (DRT-1231, run 10). Such a pin's net has its wires taken off too, and the
# router runs again, up to ECO_ROUTE_ACCESS_ATTEMPTS times. The router's error names no
# pin: the pins are read from the part of the stage's log that the attempt wrote.

proc eco_route_log {} {
  foreach name {LOG_DIR RUN_LOG_NAME_STEM} {
    if {![info exists ::env($name)]} {
      error "eco: $name is not set, so the router's log cannot be read"
    }
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} {
    error "eco: no log $log"
  }
  return $log
}

# The pins that the log names without an access point after offset
proc eco_route_access_pins {log offset} {
  set in [open $log]
  seek $in $offset
  set text [read $in]
  close $in
  set pins {}
  foreach line [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]] {
    # The router names the pin as the database does, brackets escaped
    lappend pins [lindex [split $line " "] 1]
  }
  return $pins
}

proc eco_route_incremental {block names prefix} {
  set names [lsort -unique $names]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route"
    }
    if {[$net isSpecial]} {
      error "eco: $name is a special net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $names] nets to route; $destroyed of them had wires, now taken off"
  set log [eco_route_log]
  set freed {}
  set routed 0
  for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ACCESS_ATTEMPTS)} {incr attempt} {
    set offset [file size $log]
    if {![catch {
      detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -output_drc $::env(REPORTS_DIR)/${prefix}_drc.rpt -verbose 1
    } message]} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message]} {
      error "eco: detailed_route stopped: $message"
    }
    set pins [eco_route_access_pins $log $offset]
    if {[llength $pins] == 0} {
      error "eco: detailed_route stopped on DRT-1231, and the log names no pin after offset $offset"
    }
    set count 0
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose cell is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is not a connected pin"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      lappend freed [$net getName]
      incr count
      puts "eco: attempt $attempt: $pin has no access point; the wires of [$net getName] taken off"
    }
    if {$count == 0} {
      error "eco: DRT-1231 again on pins whose nets have no wires: $pins"
    }
  }
  if {!$routed} {
    error "eco: pins without access points in each of $::env(ECO_ROUTE_ACCESS_ATTEMPTS) attempts; nets freed: $freed"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  set list [open $::env(RESULTS_DIR)/${prefix}_freed_nets.txt w]
  puts $list [join $freed "\n"]
  close $list
  puts "eco: routed in $attempt attempts; nets freed for pin access: [llength $freed] $freed"
  return $freed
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
