# Tuncurry-LZXD flow settings of release 2.1's metal-only ECO (spare_eco.tcl, spare_timing.tcl)

# Spares and routing
# The nets that the change touches run on M2 to M4 in release 2.0, and every new connection
# is under 30 um, so the changed nets get guides on M2 to M4. The router still took one of
# them (irq_abort_term, 15 um east and west across the register block) onto M5, so the
# change may use M1 to M5, and M6 to M9 keep release 2.0's shapes (see "Release 2.1" in the
# floorplan page).
export SPARE_GUIDE_LAYER = M4
export SPARE_TOP_LAYER = M5
# A tap net of more pins than this spreads too far for its driver to stand for it when a
# spare is chosen (the reset net has 33)
export SPARE_ANCHOR_FANOUT = 8
# Clock leaves of the clk_dec free tree within this distance of the spare flop are judged
export SPARE_LEAF_RADIUS = 30
export SPARE_LEAF_ROOT = u_clkgen.u_gate_dec_free.u_icg
# Hold at FF that the chosen leaf's registers must keep before the change: the 5 ps goal
# with as much again for the extra load and the reroute
export SPARE_LEAF_ROOM = 10

# Timing
# Release 2.0's sign-off figures in func (run 21, ps), which the ECO's timing view must give
# on release 2.0's database to within SPARE_CORRELATION before the change: setup and hold at
# SS, TT and FF
export SPARE_SIGNOFF_START = SS 6.699 18.874 TT 156.799 15.630 FF 216.491 5.546
export SPARE_CORRELATION = 0.05
# Hold that the change must leave at every corner, and setup at SS
export SPARE_HOLD_GOAL = 5.0
export SPARE_SETUP_GOAL = 0.0
