# Release 2.0 (LPDDR5X-8533 grade) settings from the clock tree on, over flow/stages.mk's

# Hold margin
# The SoC's flat analysis reads hold inside the block 4 to 6 ps worse than the block alone,
# so the grade hands over 5 ps at every corner. The ECO stages aim at 9 ps at FF: run 18
# aimed at 7 ps and read 5.2 ps, since the reroute after the repair moves hold by about 2 ps.
export ECO_HOLD_MARGIN = 9

# Input stream ports
# In mode shift the port budgets count from the mean arrival of every flop, which at FF lies
# 23 ps before clk_in's own mean. Run 18 read s_axis_tlast to entry_last[12] at +20.4 ps in
# func and -2.8 ps in shift, so the ports of clk_in get 35 ps in func.
export ECO_PORT_HOLD_CLOCK_MARGIN = clk_in 35
