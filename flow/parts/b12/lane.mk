# ------------------------------------------------------------------
# lane.mk   Twelve-bank part, lane settings by stage
# ------------------------------------------------------------------

# ---- floorplan ----------------------------------------------------

# Every lane's bank request and return pins face the middle bank pair
# of the top's bank rows, at the die's middle, so that the far pair of
# either row is half a row away, not a whole one. In 20 um over the
# middle pin channel they drew the buses of lanes 2 and 3 to one spot
# above lane 2, and global routing of the top failed there (151% of
# the tracks at (88.9, 108.3) um, layout T13). The span takes the
# middle pair and half of each gap beside it.
BANK_PIN_SPAN  = 56

# The SRAM stands where the last M5 strap pair west of it clears its
# halo. At a third of the core it straddled the pair at 36.48 um, and
# the clock buffers at the row ends beside the halo read 0.695% of drop
# on VDD against the lane's 0.4% (layout L4).
MACRO_STRAP_PAIR = 0.3 2.7 0.312
