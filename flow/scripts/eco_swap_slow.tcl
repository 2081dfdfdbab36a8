# ECO, third session: setup at SS on the rerouted database by flavour swaps alone. The
# reroute of the second session (eco.tcl) moves wires that the first session's repair
# (eco_slow.tcl) judged on the old routing: in run 7 the first session left setup at
# +5.2 ps and the sign-off read -14.0 ps on the rerouted database, with the same
# extraction. A swap keeps the cell's outline and pins, so the routing stands and the
# rerouted database's extraction (8_eco.spef) still describes every net.
set stage_input 8_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl

if {![design_is_routed]} {
  error "eco: the rerouted database has unrouted nets"
}
read_spef $::env(RESULTS_DIR)/8_eco.spef

# Port budgets take their reference register from the clocks' arrivals, which were
# unannotated when load.tcl read the constraints. They are read again on the extraction, as
# the sign-off reads them: in run 26 the first reading left setup at m_axis_tready 15 ps
# better than the sign-off's.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(RESULTS_DIR)/8_eco.spef
puts "eco: before the swaps at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# No incremental global router runs here, so a swap keeps its cell's wires.
set swaps [eco_setup_swaps $::env(ECO_SWAP_SETUP_MARGIN)]
set list [open $::env(RESULTS_DIR)/8_2_eco_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
puts "eco: [llength $swaps] flavour swaps for setup at SS"

# The parasitics are read again, so that the figures below are the extraction's and not
# the resizer's estimates of the swapped cells' nets.
read_spef $::env(RESULTS_DIR)/8_eco.spef
puts "eco: after the swaps at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if {![design_is_routed]} {
  error "eco: the swaps left unrouted nets"
}
write_db $::env(RESULTS_DIR)/8_2_eco_swap.odb
set stage_name 8_2_eco_slow
source [file dirname [info script]]/report.tcl
# Slew at SS on the final wiring, for the log; the sign-off judges it
report_check_types -max_slew -max_capacitance -violators
