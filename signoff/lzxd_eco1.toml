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
except = [
  "u_regs.irq_enable_mismatch$_SDFFE_PP0P_",  # IRQ_ENABLE bit 4, a new sink of the clk_dec free tree
  "eco1_cell_*",                              # gates of the edits that the patched RTL calls for
  "eco1_hold_*",                              # delay cells of the hold margin
]
reason = """u_regs.irq_enable_mismatch is the register that release 1.1 adds (IRQ_ENABLE bit 4), \
clocked from the leaf of the clk_dec free tree nearest to it. The eco1_cell_ gates are the \
edits that scripts/eco_diff.py finds between release 1.0's and the patched RTL's netlists. \
The eco1_hold_ cells are BUFx2 delay cells in front of scan and macro data pins that had \
less than 7 ps of hold at FF, so that the block hands the SoC's flat timing 5 ps of margin."""
