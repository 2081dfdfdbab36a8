# Tuncurry-LZXD sign-off configuration for the flat block lzxd
include = ["signoff/lzxd.limits.toml", "signoff/lzxd_common.toml", "signoff/lzxd_reset_dec.toml", "signoff/lzxd_modes.toml"]
design = "design.json"

# The flow variant whose final database is judged (make's FLOW_VARIANT)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lzxd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lzxd/$variant/9_final.odb"
gds = "build/flow/results/asap7/lzxd/$variant/9_final.gds"
