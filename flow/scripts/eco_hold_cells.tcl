# Release 1.1 hold margin: the endpoints within the target and the delay cells in front of
# them, shared by the margin's stage before the routing (eco_hold.tcl) and its top-up on
# the routed database (eco_hold_topup.tcl)

# Endpoints within the target at the loaded corner, by class
proc eco_hold_endpoints {target} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set name [get_full_name $endpoint]
    if {[get_property $start is_port]} {
      set class input_port
    } elseif {[get_property $endpoint is_port]} {
      set class output_port
    } elseif {$start_clock ne "" && $end_clock ne "" &&
              [get_full_name $start_clock] ne [get_full_name $end_clock]} {
      set class crossing
    } elseif {[regexp {/SI$} $name]} {
      set class scan
    } else {
      set class register
    }
    lappend found [list $name [get_property $path slack] $class]
  }
  return $found
}

# Delay cells: one BUFx2 in the slowest flavour in front of each endpoint's pin within the
# target, repeated up to three times, where the pin's own setup slack at SS (slacks, a
# dict by pin) covers ECO1_DELAY_SETUP_COST for each. The cells are named prefix_N.
# Returns the added cells and the endpoints left without, each with its reason.
proc eco_hold_delay_cells {target slacks prefix} {
  set block [ord::get_db_block]
  set inserted 0
  set skipped {}
  foreach entry [eco_hold_endpoints $target] {
    lassign $entry name slack class
    set pin [get_pins $name]
    if {![dict exists $slacks $name]} {
      lappend skipped [list $name no_setup_figure]
      continue
    }
    set setup [dict get $slacks $name]
    for {set count 0} {$count < 3} {incr count} {
      if {[get_property $pin slack_min] >= $target} break
      if {$setup < ($count + 1) * $::env(ECO1_DELAY_SETUP_COST)} {
        lappend skipped [list $name setup_$setup]
        break
      }
      insert_buffer -buffer_cell $::env(ECO1_DELAY_CELL) -load_pins $pin \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
      incr inserted
    }
    puts [format "eco: %s (%s) hold %.2f ps after %d delay cells" $name $class [get_property $pin slack_min] $count]
  }
  # insert_buffer may add a number to the names given, so the cells are found by prefix.
  set added {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added] != $inserted} {
    error "eco: $inserted delay cells inserted, [llength $added] found with the prefix $prefix"
  }
  return [list $added $skipped]
}

# The signal nets of the given cells, by name
proc eco_cell_nets {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
