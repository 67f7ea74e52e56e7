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

# ---- clock tree ---------------------------------------------------

# A leaf of the status counters' load registers, which take front_hold,
# came 40.4 ps after the mean at SS on layout b12-L7, past the 40 ps of
# port skew at 800 ps. It hangs with four other late leaves and five
# lockup latch gates below one level-3 buffer, which extraction finds
# about 25 ps later than the clock tree stage estimates. Leaves more
# than 10 ps late at that stage are fed from higher up, the search
# repeats until none is left, and a tree net may take eight such loads,
# so that all four other leaves move (two did at six).
LATE_LEAF_LIMIT  = 10
LATE_LEAF_PASSES = 3
HANG_LIMIT       = 8
