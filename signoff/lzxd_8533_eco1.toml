# Tuncurry-LZXD sign-off configuration of release 2.1: IRQ_ENABLE.ABORT as a metal-only ECO
# on release 2.0's final database
include = ["signoff/lzxd_8533.limits.toml", "signoff/lzxd_common.toml", "signoff/lzxd_reset_dec.toml"]
design = "build/g8533_eco1/design.json"

[vars]
variant = "g8533_eco1"

# The patched RTL's synthesis at the grade's period, so that equiv proves the ECO's netlist
# against release 2.1
[files]
synth = "build/flow/results/asap7/lzxd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lzxd/$variant/9_final.odb"
gds = "build/flow/results/asap7/lzxd/$variant/9_final.gds"

# Modes at the grade's core period (ps), which the constraints read as CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "937.5" }

# Release 2.0's final database is the start. The change is made in metal alone: the base
# layers (every cell, fill included, in its place), the ports, pins, pin order and outline
# stand, and so do the layers above M5, which the change does not need (see "Release 2.1" in
# the floorplan page).
[frozen]
start = "build/flow/results/asap7/lzxd/g8533/9_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Release 2.1's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets: the 8 outputs of the used spares, 6 tap nets that gain a load, 2 nets whose pin
# the new sums take over, the clock leaf and the tie nets of groups 3 and 9 (see "Release
# 2.1" in the floorplan page)
[[goal]]
figure = "nets_rerouted"
max = 21

# Hold margin for the SoC's flat timing, at every corner in both modes
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
