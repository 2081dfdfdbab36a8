# Tuncurry-LZXD sign-off configuration of release 1.1: the sync-mismatch interrupt as an ECO
# on release 1.0's final database
include = ["signoff/lzxd.limits.toml", "signoff/lzxd_common.toml"]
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
