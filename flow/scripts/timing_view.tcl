# Liberty timing view of the final block at one corner, in a session of its own so that
# no other corner's delays leak into it
set stage_input 9_final.odb
set clock_tree_built 1
source $::env(PLATFORM_TCL)
set libs [expr {$::env(VIEW_CORNER) eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage_input
set ::clock_tree_built 1
# The constraints without their set_driving_cell lines: write_timing_model counts the clock
# port's driving cell into every arc, which the SoC's own clock driver would then count a
# second time.
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 2} {
  error "timing view: expected two set_driving_cell lines in func.sdc, found [expr {[llength $lines] - [llength $kept]}]"
}
set view_sdc $::env(RESULTS_DIR)/9_view_$::env(VIEW_CORNER).sdc
set out [open $view_sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/9_final.spef
write_timing_model -library_name lzxd_$::env(VIEW_CORNER) $::env(RESULTS_DIR)/9_final_$::env(VIEW_CORNER).lib
