# Setup misses of a placed or routed database at SS, by class, with the worst path of each
# class cell by cell (runs/run16_measure.rst). Run in the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... RUN_SCRIPT=runs/grade_paths.tcl run
# with PATHS_DATABASE (a database in RESULTS_DIR) and PATHS_OUT (the report).
set stage_input $::env(PATHS_DATABASE)
if {[info exists ::env(PATHS_PROPAGATED)]} {
  set clock_tree_built 1
}
source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} elseif {[info exists ::env(PATHS_GLOBAL_ROUTE)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Classes
# A path belongs to the first class that it matches.
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} {
    return "crossing $start_clock to $end_clock"
  }
  if {$start eq "m_axis_tready"} {
    return "port m_axis_tready"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "port other"
  }
  if {$start_clock eq "clk_core" && ([string match u_copy_engine* $start] || [string match u_hist* $start])
      && ([string match u_copy_engine* $end] || [string match u_hist* $end])} {
    return "copy engine loop"
  }
  if {$start_clock eq "clk_dec" && ([string match u_decode_front.u_main_list* $start]
      || [string match u_decode_front.u_len_list* $start])} {
    return "decoder table read"
  }
  set unit [lindex [split $end ./] 0]
  if {$unit eq "u_decode_front"} {
    set unit [join [lrange [split $end ./] 0 1] .]
  }
  return "other $start_clock $unit"
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [pin_name $start_pin]
  set end [pin_name $end_pin]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock [get_full_name [get_property $path endpoint_clock]]
  set class [path_class $start $end $start_clock $end_clock]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack path $path]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + $slack}]
  }
}

set out [open $::env(PATHS_OUT) w]
puts $out [format "%-40s %8s %10s %10s" class misses wns_ps tns_ps]
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    puts $out [format "%-40s %8d %10.1f %10.1f" $class $count $worst $tns]
  }
}
puts $out ""

# Worst path of each class: each cell with its flavour, delay and wire
foreach class [lsort [dict keys $classes]] {
  set path [dict get $classes $class path]
  puts $out "== $class: slack [format %.1f [get_property $path slack]] ps"
  puts $out "   [pin_name [get_property $path startpoint]] -> [pin_name [get_property $path endpoint]]"
  set previous ""
  set cell_delay 0.0
  set wire_delay 0.0
  set flavours [dict create L 0 R 0 SL 0 macro 0]
  set wire_length 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {_(SL|L|R)$} $master -> flavour]} {
          dict incr flavours $flavour
        } else {
          dict incr flavours macro
        }
        set net [get_nets -of_objects $pin]
        set odb_net [[ord::get_db_block] findNet [get_full_name $net]]
        set length 0.0
        if {$odb_net ne "NULL"} {
          set xs {}
          set ys {}
          foreach iterm [$odb_net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
          }
          foreach bterm [$odb_net getBTerms] {
            lassign [$bterm getFirstPinLocation] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
          }
          if {[llength $xs]} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
          }
        }
        set wire_length [expr {$wire_length + $length}]
        puts $out [format "   %-60s %-28s %7.1f ps  net span %6.1f um  fanout %d" [get_full_name $pin] $master $step $length \
          [llength [get_pins -of_objects $net -filter "direction == input"]]]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    } else {
      puts $out [format "   %-60s %-28s arrival %.1f ps" [get_full_name $pin] \
        [expr {[get_cells -quiet -of_objects $pin] eq "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}] $arrival]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  puts $out [format "   cells %.1f ps, wires %.1f ps, net span %.1f um; flavours L %d R %d SL %d macro %d" \
    $cell_delay $wire_delay $wire_length {*}[dict values $flavours]]
  puts $out ""
}
close $out
