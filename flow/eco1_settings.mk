# Tuncurry-LZXD flow settings of release 1.1's ECO stages
# Hold margin at FF (eco_hold.tcl). The SoC's flat analysis reads hold inside the block
# 4 to 6 ps worse than the block alone, so the block hands over 5 ps; the stage aims at
# 7 ps, since its own extraction and the sign-off's can differ by a picosecond or two.
export ECO1_HOLD_TARGET = 7
export ECO1_DELAY_CELL = BUFx2_ASAP7_75t_R
# Setup that a delay cell costs at SS, including the extra wire
export ECO1_DELAY_SETUP_COST = 40

# Routing of the hold margin's stage: only the changed nets are routed, in a scratch
# session, with the held nets near them (ECO_ROUTE_NEAR) as FIXED regular nets, which the
# router reads and checks as it does the database's own wires and never moves, and every
# other held net as special wires (run 14). The hold top-up on the routed database (stage
# 8_9) routes its nets the same way. runs/run10_eco.rst and runs/run13_eco.rst keep the two
# routings that were dropped.
# Held nets whose wires come within this many um of the guides of the nets to route are
# FIXED regular nets in the scratch session; the router keeps the new wires inside their
# guides, and a wire that strays further is found by the router's check on the database
# (eco_route_check) and routed again in the next pass
export ECO_ROUTE_NEAR = 1
# Router runs of a scratch session: a run that stops at pins without an access point
# (DRT-1231) holds their nets as special wires, and the router runs again
export ECO_ROUTE_ACCESS_ATTEMPTS = 4
# Held nets with a pin that the router found without an access point, held as special wires
# in the scratch session from its first attempt: net7892 (u_copy_engine.staged_line[10]/SE,
# runs 13 and 14) and _004284_ (u_out_stage.scan_data[0]/SI, run 13); each cost an attempt
export ECO_ROUTE_HOLD_NETS = net7892 _004284_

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
