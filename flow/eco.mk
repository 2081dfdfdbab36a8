# Tuncurry-LZXD flow settings of the ECO stages (eco_slow.tcl, eco.tcl)
# ECO
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 2
# Setup margin at SS of the flavour swaps on the rerouted database (eco_swap_slow.tcl). The
# stage's extraction is the sign-off's: on run 7's final database both read -14.0 ps.
export ECO_SWAP_SETUP_MARGIN = 5
# Slew margin (percent of the limit) of the electrical repair in both sessions. Run 7's
# sign-off read 10 pins over the 320 ps limit at FF, up to 326.2 ps, which read 314.4 ps at
# SS, where the repair had worked with 5.
export ECO_SLEW_MARGIN = 10
# The buffer that takes the far half of a split data net, fed from the net itself
export ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
# SS setup slack that a cell needs before the FF session swaps it for a slower flavour
export ECO_SWAP_SETUP_GUARD = 30
# Hold margin at FF on paths from input ports, and the SS slew above which a register clock
# pin's leaf driver becomes a BUFx24. 60 ps is the limit at TT; in run 6 a pin at 70.7 ps at TT read 74.9 ps at SS.
export ECO_PORT_HOLD_MARGIN = 20
export ECO_CLOCK_SLEW_SS = 60
