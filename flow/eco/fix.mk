# ------------------------------------------------------------------
# fix.mk   Settings of the metal-only functional ECO
# ------------------------------------------------------------------

# ---- spares ---------------------------------------------------------------

# New nets take this prefix, and a gate of a less usual kind for its
# function (an AOI22 as a NAND2, say) counts this much farther away.
FIX_NET_PREFIX       = eco12_
FIX_KIND_COST        = 2.0

# A via onto a spare pin lands clear of other nets' wires within this
# distance of its access point on the layer above. The M2 and M3
# tracks are 36 nm apart.
FIX_LANDING          = 0.026

# ---- routing ------------------------------------------------------------------

# The changed nets are routed clear of the clock wires on every layer,
# so that no clock net gains coupling, on M2 and M3 if they route
# there, and else on the next wider range up to the level's top layer.
FIX_LAYERS           = M2-M3 M2-M4 M2-M5 M2-M6
FIX_CLOCK_LAYERS     = M1 M2 M3 M4 M5 M6 M7
FIX_CLOCK_CLEARANCE  = 0.3

# Blockages over the clock wires keep the router off them. M1 holds
# only pins and the vias onto them, and gets none. Clock wires farther
# than FIX_REGION_MARGIN um from every pin of a changed net are left
# alone.
FIX_BLOCKAGE_LAYERS  = M2 M3 M4 M5 M6 M7
FIX_REGION_MARGIN    = 10

# The via stacks onto the cells' clock pins leave M2 and M3 pads
# shorter than FIX_STUB_LENGTH um, which are not clock wires.
FIX_STUB_LAYERS      = M2 M3
FIX_STUB_LENGTH      = 0.1
FIX_STUB_CLEARANCE   = 0.1

# Around a changed net's own pin the clock blockage stops this far
# short of the pin, to leave room for the access via.
FIX_PIN_ROOM         = 0.05

# ---- lane views -------------------------------------------------------------

# The top's ECO reads the lane of release 1.2.
ifeq ($(LEVEL),top)
FIX_LAYERS          += M2-M7
LANE_VIEWS           = build/metal/lane/views
EXTRA_GDS            = build/metal/lane/final/$(LANE_NAME).gds
endif
