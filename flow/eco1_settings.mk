# Tuncurry-LZXD flow settings of release 1.1's ECO stages
# Hold margin at FF (eco_hold.tcl). The SoC's flat analysis reads hold inside the block
# 4 to 6 ps worse than the block alone, so the block hands over 5 ps; the stage aims at
# 7 ps, since its own extraction and the sign-off's can differ by a picosecond or two.
export ECO1_HOLD_TARGET = 7
export ECO1_DELAY_CELL = BUFx2_ASAP7_75t_R
# Setup that a delay cell costs at SS, including the extra wire
export ECO1_DELAY_SETUP_COST = 40

# Routing of the hold margin's stage: "all" takes every signal wire off and routes the block
# from its guides, as in run 10, which is release 1.1; "changed" routes only the changed
# nets in a scratch session with every other net held as special wires, which did not
# close in run 11: the router left corner-spacing violations against the held wires, and
# the passes of check and reroute had not cleared them when the run was stopped
# (runs/run11_eco.rst); "incremental" routes only the changed nets on the database itself,
# in the router's incremental mode, every other net a regular net with its wires, which
# did not close in run 13: pins of untouched nets without an access point restarted the
# routing twice, and it was stopped (runs/run13_eco.rst). "changed" and "incremental" add
# the hold top-up on the routed database (stage 8_9). Change it here, so that the stamps
# see it.
export ECO1_ROUTE = all
# Router runs of the incremental routing: a run that stops at pins without an access point
# (DRT-1231) takes their nets' wires off, and the router runs again
export ECO_ROUTE_ACCESS_ATTEMPTS = 4

# Detailed routing of the changed nets alone (eco_route_changed.tcl): rounds of the
# scratch session, each of so many router iterations. A round that leaves violations
# against held nets releases them to the next; on release 1.0's database eight delay-cell
# outputs met release 1.0's M2 wires over their pins, and the router held at those eight
# shorts from its fourth iteration on.
export ECO_ROUTE_ROUNDS = 3
export ECO_ROUTE_ROUND_ITERATIONS = 8
# Rounds of the hold top-up on the routed database (eco_hold_topup.tcl)
export ECO1_TOPUP_ROUNDS = 3
# Passes of routing and the router's own check (eco_route_changed.tcl), and the width of
# the check's strips in um: a strip of 40 um by the die's height took 20 GB and under a
# minute, where the whole die at once ran out of memory (48 GB)
export ECO_ROUTE_PASSES = 4
export ECO_CHECK_STRIP = 40
