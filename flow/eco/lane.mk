# ------------------------------------------------------------------
# lane.mk   Lane spare-cell settings
# ------------------------------------------------------------------

include flow/eco/cluster.mk

# ---- grid ------------------------------------------------------------

SPARE_COLUMNS  = 8
SPARE_ROWS     = 2
SPARE_REACH    = 20

export SPARE_COLUMNS SPARE_ROWS SPARE_REACH

# ---- ties ----------------------------------------------------------------

# Only the ties are routed, with every other net held, so that the
# lane's clock latency stays that of the views the top was built on.
SPARE_HOLD_NETS = 1
