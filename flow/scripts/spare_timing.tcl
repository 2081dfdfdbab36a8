# Timing of a routed database at one corner in one mode, with a given SPEF, in a session of
# its own so that no other corner's delays leak in. It writes the worst setup and hold
# slack, the worst hold slack at the data pins of the registers named in TIMING_REGISTERS
# and setup and hold at the data pins of those named in TIMING_ENDPOINTS (files of instance
# names, one a line), all in ps.
source $::env(PLATFORM_TCL)
set corner $::env(TIMING_CORNER)
switch $corner {
  SS { set libs $::env(WC_NLDM_LIB_FILES) }
  TT { set libs $::env(TC_NLDM_LIB_FILES) }
  FF { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "timing: corner $corner is not SS, TT or FF" }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(TIMING_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)

# The port budgets take their reference register from the clock arrivals when the SDC is
# read, so the SPEF goes in first, as the sign-off reads it; with the SDC first, the
# reference at SS was 13 ps later and hold on the scan_in ports read 9.7 ps more. The SPEF
# is read again after the SDC's loads.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TIMING_SPEF)
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
read_spef $::env(TIMING_SPEF)

# The stage reads these figures back, so a missing one must stop it rather than read as 0.
proc worst {kind} {
  set slack [sta::worst_slack_cmd $kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    error "timing: no $kind slack at $::corner in $::mode"
  }
  return [sta::format_time $slack 3]
}
set report [open $::env(TIMING_OUT).new w]
puts $report [format "setup %.3f" [worst max]]
puts $report [format "hold %.3f" [worst min]]

# Registers whose hold the stage follows
if {[info exists ::env(TIMING_REGISTERS)] && $::env(TIMING_REGISTERS) ne ""} {
  set list [open $::env(TIMING_REGISTERS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "timing: no register $name"
    }
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "timing: register $name has no timed data pin"
    }
    puts $report [format "register %s %.3f" $name $worst]
  }
}
# Endpoints of the change: setup and hold at each register's data pin
if {[info exists ::env(TIMING_ENDPOINTS)] && $::env(TIMING_ENDPOINTS) ne ""} {
  set list [open $::env(TIMING_ENDPOINTS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  foreach name $names {
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} {
      error "timing: no data pin on $name"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach slack [list $setup $hold] {
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        error "timing: $name/D is not timed"
      }
    }
    puts $report [format "endpoint %s %.3f %.3f" $name $setup $hold]
  }
}
close $report
file rename -force $::env(TIMING_OUT).new $::env(TIMING_OUT)
puts "timing: $corner $mode written to $::env(TIMING_OUT)"
