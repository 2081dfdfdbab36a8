# Release 2.0 (LPDDR5X-8533 grade) settings from synthesis to placement, over flow/config.mk's

# Power grid
# The specification's macro power, scaled to 1066.7 MHz as the grade's limits give it
export HISTORY_BANK_MW = 5.34
export OTHER_MACRO_MW = 1.07

# Spare cells
# One group mends a register bit or a small next-state change (see the floorplan page's
# grade section); groups are shared out over 8 x 5 bins by logic cell count.
export SPARE_GROUP = DFFHQNx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 \
  NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 1 \
  OR3x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
export SPARE_GROUPS = 45
export SPARE_BINS = 8 5
