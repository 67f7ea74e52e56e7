# ------------------------------------------------------------------
# top.mk   Top spare-cell settings
# ------------------------------------------------------------------

include flow/eco/cluster.mk

# ---- lane views -------------------------------------------------------

# The top's ECO reads the lane's views and GDS from the lane's ECO, so
# that the top's release 1.0 stages keep the views they were built on.
LANE_VIEWS     = build/spare/lane/views
EXTRA_GDS      = build/spare/lane/final/$(LANE_NAME).gds

# ---- clusters by unit ---------------------------------------------------

# unit:clusters. The request crossbar's address multiplexers belong to
# the bank arbiter and lie beside the banks. west and east are the edge
# regions beside the lanes, which hold the port buffers and the
# out_ready fan-out and run the full height of the die.
SPARE_UNITS    = u_cfg_decoder:3 u_mbist_ctrl:2 u_group_ctrl:1 u_return_xbar:3 u_bank_arbiter:3 \
                 u_tap_ctrl:1 west:4 east:3
SPARE_TAP_UNIT = u_tap_ctrl

export SPARE_UNITS SPARE_TAP_UNIT

# ---- ties --------------------------------------------------------------

# The corridors beside lane 3 are full on the lowest layers at 800 ps,
# and ties routed alone there left router markers. The top's ties are
# routed with the other nets free to make way, and the top is timed
# again on the routed result.
SPARE_HOLD_NETS      = 0
