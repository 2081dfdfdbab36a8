# Legal placement and timing repair before the clock tree
set stage_input $::env(PLACE_INPUT)
source [file dirname [info script]]/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)

# Clock cluster
# The root mux and gates keep their cells and places, and the constraints find the
# gates by their cell.
set cluster [get_cells -hierarchical -filter "ref_name == ICGx4_ASAP7_75t_R"]
set_dont_touch [concat $cluster [get_cells *u_clock_mux*]]

# Electrical repair
# scan_en and test_mode are held by case analysis in func, so repair would leave their
# nets, which reach every scan flop, unbuffered (342 ns of slew in run 5). The case
# analysis is lifted for the port buffers and the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

global_connect
write_db $::env(RESULTS_DIR)/5_place.odb
