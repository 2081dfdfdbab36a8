# Tuncurry-LZXD sign-off configuration of release 1.1: the sync-mismatch interrupt as an ECO
# on release 1.0's final database
include = ["signoff/lzxd.limits.toml", "signoff/lzxd_common.toml", "signoff/lzxd_reset_dec.toml", "signoff/lzxd_modes.toml"]
design = "build/eco1/design.json"

[vars]
variant = "eco1"

# The patched RTL's synthesis, so that equiv proves the ECO's netlist against release 1.1
[files]
synth = "build/flow/results/asap7/lzxd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lzxd/$variant/9_final.odb"
gds = "build/flow/results/asap7/lzxd/$variant/9_final.gds"

# Release 1.0's final database is the start. Ports, pins, pin order, outline, placement
# and clock tree stand as they were, apart from the ECO's own cells.
[frozen]
start = "build/flow/results/asap7/lzxd/base/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The only kept item that the ECO changes is the clock tree, which gains one sink. The ECO's
# gates (eco1_cell_*) and the hold margin's delay cells (eco1_hold_*) are new cells that no
# kept item covers, and an except name that matches no change fails the check, so they
# are not listed.
except = ["u_regs.irq_enable_mismatch$_SDFFE_PP0P_"]
reason = """IRQ_ENABLE bit 4, the register that release 1.1 adds, clocked from the leaf of the \
clk_dec free tree nearest to it"""

# Release 1.1's own targets (derived in runs/run14_eco.rst)
# Cells: the edits' 22 gates and one register, the hold margin's 86 delay cells before the
# routing and the top-up's 7 after it
[[goal]]
figure = "cells_added"
max = 116

# No start cell is moved or removed
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Flavour swaps: 10 for hold before the routing and 9 after it (none for setup)
[[goal]]
figure = "cells_resized"
max = 19

# Nets: 200 changed nets (the 43 whose pins the edits change and both nets of each of the
# 86 delay cells, 15 of them shared), 11 held nets whose wires the new cells block (2 over
# the added register's own shapes, 8 over delay-cell output pins, 1 that the router's check
# named beside a routed net), and the output nets of the top-up's 7 delay cells
[[goal]]
figure = "nets_rerouted"
max = 218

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
