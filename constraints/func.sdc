# Tuncurry-LZXD, mode func (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
# The period in ps comes from the grade: 1000 at 1.0 GHz, 937.5 for the LPDDR5X-8533 grade.
# Uncertainties and port delays stay in absolute time.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_dec and clk_in
# Each divided clock is defined on the output of its root clock gates, which pass every
# second or fourth core pulse, so the clock is high for half a core period.
set dec_gates [get_cells -hierarchical -filter "ref_name == ICGx4_ASAP7_75t_R" *u_gate_dec*]
create_generated_clock -name clk_dec -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $dec_gates -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks clk_dec]
set_clock_uncertainty -hold 10 [get_clocks clk_dec]

set in_gates [get_cells -hierarchical -filter "ref_name == ICGx4_ASAP7_75t_R" *u_gate_in*]
create_generated_clock -name clk_in -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -of_objects $in_gates -filter "direction == output"]
set_clock_uncertainty -setup 120 [get_clocks clk_in]
set_clock_uncertainty -hold 10 [get_clocks clk_in]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds the clock mux on clk_core and every gate and scan flop out of test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core scan_clk}]
set_load 5 [all_outputs]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}[at_mean_arrival clk_in] -max 1800 $stream_inputs
set_input_delay {*}[at_mean_arrival clk_in] -min 0 $stream_inputs
set_output_delay {*}[at_mean_arrival clk_in] -max 1600 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival clk_in] -min 0 [get_ports s_axis_tready]

# AXI4-Lite
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}[at_mean_arrival clk_dec] -max 1000 $lite_inputs
set_input_delay {*}[at_mean_arrival clk_dec] -min 0 $lite_inputs
set_output_delay {*}[at_mean_arrival clk_dec] -max 1000 $lite_outputs
set_output_delay {*}[at_mean_arrival clk_dec] -min 0 $lite_outputs

# Output stream and interrupt
set_input_delay {*}[at_mean_arrival clk_core] -max 350 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports m_axis_tready]
set noc_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid irq}]
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $noc_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $noc_outputs

# Divider sync
set_input_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports div_sync]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports div_sync]

# Resets
# The reset pins are asynchronous. They reach the reset synchronizers' asynchronous pins,
# the two-flop synchronizers and, through the synchronizers' outputs, the handshake masks.
# We bound them to one core period from the pin and drop hold, which has no meaning for them.
set reset_ports [get_ports {rst_core_n rst_dec_n rst_in_n}]
set_input_delay {*}[at_mean_arrival clk_core] 0 $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan ports
# In this mode scan_en is held at 0, so scan_in only reaches scan data pins that the flops
# ignore and scan_out only carries the last flop of a chain. We still time them on clk_core
# with a nominal 100 ps outside, so that the first flop of each chain keeps a constrained data pin.
# The shift mode gives them their budgets.
set_input_delay {*}[at_mean_arrival clk_core] -max 100 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_core] -max 100 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]

# Scan clock
# scan_clk stops at the root mux, which case analysis holds on clk_core. The delay only
# keeps the port constrained.
set_input_delay {*}[at_mean_arrival clk_core] -max 100 [get_ports scan_clk]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_clk]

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
