# Release 2.0 (LPDDR5X-8533 grade) settings from the clock tree on, over flow/stages.mk's

# Hold margin
# The SoC's flat analysis reads hold inside the block 4 to 6 ps worse than the block alone,
# so the grade hands over 5 ps at every corner. The ECO stages aim at 7 ps at FF, since
# their extraction and the sign-off's can differ by a picosecond or two.
export ECO_HOLD_MARGIN = 7
