# Tuncurry-LZXD sign-off configuration of release 2.0, the LPDDR5X-8533 grade: release 1.1's
# function with clk_core at 937.5 ps, in release 1.0's outline and pins
include = ["signoff/lzxd_8533.limits.toml", "signoff/lzxd_common.toml", "signoff/lzxd_reset_dec.toml"]
design = "build/g8533/design.json"

[vars]
variant = "g8533"

# The patched RTL's synthesis at the grade's period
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

# Drop-in for release 1.1: the die, the core and every pin stand as release 1.0 placed them
# at its floorplan, which release 1.1 kept
[frozen]
start = "build/flow/results/asap7/lzxd/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]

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
