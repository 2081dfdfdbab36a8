# Tuncurry-LZXD sign-off configuration of release 2.2, the LPDDR5X-8533 grade laid out again:
# release 2.1's function with the repairs of release 2.2, clk_core at 937.5 ps, in release
# 1.0's outline and pins
include = ["signoff/lzxd_8533.limits.toml", "signoff/lzxd_common.toml"]
design = "build/g8533_2_2/design.json"

[vars]
variant = "g8533_2_2"

# rst_dec_n reaches the two-flop synchronizer that carries both edges to the logic and the
# AXI4-Lite port mask's two-flop synchronizer on clk_dec_free
[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_clkgen.u_sync_dec.stage", "u_clkgen.u_sync_dec_port.stage"]
modes = ["func"]
reason = "the decode reset pin is asynchronous and synchronized in the clock generator"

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

# Drop-in for releases 1.0 to 2.1: the die, the core and every pin stand as release 1.0
# placed them at its floorplan, which every later release kept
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
