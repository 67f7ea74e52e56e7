# ------------------------------------------------------------------
# cluster.mk   Contents of a spare-cell cluster
# ------------------------------------------------------------------

# ---- cells ---------------------------------------------------------------

# Gates in the core's RVT flavour and the core's own scan flop, in the
# order that they stand in the row.
SPARE_CELLS          = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                       AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx1_ASAP7_75t_R \
                       TIELOx1_ASAP7_75t_$(PRIMARY_TAG) INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                       XOR2x2_ASAP7_75t_R $(SCAN_CELL) TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
SPARE_TAP_FLOP       = DFFASRHQNx1_ASAP7_75t_$(PRIMARY_TAG)

# ---- ties -----------------------------------------------------------------

SPARE_TIE_LOW_CELL   = TIELO*
SPARE_TIE_HIGH_CELL  = TIEHI*
SPARE_TIE_HIGH_PIN   = H
SPARE_TIE_HIGH_PINS  = RESETN SETN
SPARE_POWER_NET      = VDD
SPARE_GROUND_NET     = VSS

# ---- budget ----------------------------------------------------------------

SPARE_AREA_PCT       = 1.4

# ---- places -----------------------------------------------------------------

# A cluster that finds no free span this near its target, along the
# axes, is split over two or more rows.
SPARE_TOLERANCE      = 3.0

# Pins and blockages of a spare cell on M1 and M2 keep this far from
# the wires already in place.
SPARE_CLEARANCE      = 0.036

# Each signal pin keeps a stretch this tall free of M2 wires above it,
# for the via that reaches it.
SPARE_VIA_HEIGHT     = 0.036

# Ties are routed on the two lowest routing layers. Clock wires on
# the layers below M5 keep this far from spare cells.
SPARE_TIE_LAYERS     = M2-M3
SPARE_CLOCK_LAYERS   = M1 M2 M3 M4
SPARE_CLOCK_CLEARANCE = 0.3
