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
