# Tuncurry-LZXD flow settings of release 1.1's ECO stages
# Hold margin at FF (eco_hold.tcl). The SoC's flat analysis reads hold inside the block
# 4 to 6 ps worse than the block alone, so the block hands over 5 ps; the stage aims at
# 7 ps, since its own extraction and the sign-off's can differ by a picosecond or two.
export ECO1_HOLD_TARGET = 7
export ECO1_DELAY_CELL = BUFx2_ASAP7_75t_R
# Setup that a delay cell costs at SS, including the extra wire
export ECO1_DELAY_SETUP_COST = 40

