# Tuncurry-LZXD, mode shift (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift selects scan_clk at the root mux, opens every gate through its test enable
# and puts every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core scan_clk}]
set_load 5 [all_outputs]

# Ports at 40% of the period
set shift_inputs [get_ports -filter "direction == input" {scan_in* scan_en test_mode div_sync s_axis_* s_axil_* m_axis_*}]
set shift_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_outputs

# Functional clock
# clk_core stops at the root mux, which case analysis holds on scan_clk, so it takes the
# budget of any other input in this mode.
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports clk_core]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports clk_core]

# Resets
# The reset pins are asynchronous in this mode too, so they keep the bound of mode func,
# one core period of the grade.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1000
}
set reset_ports [get_ports {rst_core_n rst_dec_n rst_in_n}]
set_input_delay {*}[at_mean_arrival scan_clk] 0 $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The macros have a typical view only, so they get twice the cells' derate.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
