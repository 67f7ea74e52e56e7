# ------------------------------------------------------------------
# lane.mk   Lane spare-cell settings
# ------------------------------------------------------------------

include flow/eco/cluster.mk

# ---- grid ------------------------------------------------------------

SPARE_COLUMNS  = 8
SPARE_ROWS     = 2
SPARE_REACH    = 20

export SPARE_COLUMNS SPARE_ROWS SPARE_REACH
