# Generic gate netlist of lzxd for the timed AXI4-Lite reset check

# The macros and the kit cells in the clock wrappers stay black boxes, since the
# testbench simulates them with their models.
set black_boxes {
  fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
  ICGx4_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x2_ASAP7_75t_R AND2x2_ASAP7_75t_R
}
set options {}
foreach module $black_boxes {
  lappend options --blackboxed-module $module
}

yosys read_slang {*}$::env(TIMED_MODELS) {*}$::env(TIMED_SOURCES) --top lzxd {*}$options
yosys hierarchy -check -top lzxd
yosys synth -flatten -top lzxd
yosys stat
yosys write_verilog -noattr $::env(TIMED_NETLIST)
