# ------------------------------------------------------------------
# top.mk   Twelve-bank part, top settings by stage
# ------------------------------------------------------------------

# ---- hardened lane ------------------------------------------------

LANE_VIEWS     = $(LANE_LAYOUTS)/lane/views
EXTRA_GDS      = $(LANE_LAYOUTS)/lane/final/$(LANE_NAME).gds

# ---- floorplan ----------------------------------------------------

# Two rows of six banks, three facing pairs each, between lanes 1 and
# 2. The die keeps release 2.1's width, so that the part fits the
# switch's column of port blocks, unless a corridor beside the lanes
# would come out narrower than release 2.0's 13.4 um.
BANK_ROWS      = 2
CORRIDOR_MIN   = 13.4
DIE_WIDTH_MIN  = 172.368
# The part's own outline, 1.78 times taller than wide, in place of the
# specification's 1.5, which would need 10,000 um2 of empty corridor
# (design review, row D5)
OUTLINE_ASPECT_MIN = 1.75
OUTLINE_ASPECT_MAX = 1.80
DIE_AREA_MAX   = 53000

# The decoder's context selects drive the maintenance multiplexer of
# every bank, across both bank rows, so they are not held in the south
# strip with the decoder's other control registers.
SOUTH_CELLS    = u_cfg_decoder.ready* u_cfg_decoder.response_valid* u_cfg_decoder.beat_valid* \
                 u_cfg_decoder.expect_data* u_cfg_decoder.state* \
                 u_cfg_decoder.read_answered* u_cfg_decoder.slot_granted*

# The request registers, conflict logic and round robin stand in the
# middle band between the bank rows, with the group control. The
# return crossbar's holding registers are left to the placer: held in
# the bands that face each lane pair, they pulled the return
# multiplexers away from the lane pins (trial T4).
BAND_CELLS     = middle:u_bank_arbiter.* middle:u_group_ctrl.*

# The part has its own outline and places its pins by rule.
PIN_REFERENCE_LEF =
IO_PLACER_H    = M4
IO_PLACER_V    = M5
PIN_CORNER_AVOIDANCE = 1.08
PIN_MIN_TRACKS = 3

export IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE PIN_MIN_TRACKS

# ---- clock tree ---------------------------------------------------

# The south half carries the decoder's, the BIST controller's and two
# holding-register gates on the same upper tree nets. With six loads a
# net those nets filled, and the gate buffer of lane 3's holding
# registers went on a leaf 53 ps after its target, which put the skew
# across the hierarchy at 114 ps (layout T9).
HANG_LIMIT     = 8

# The nearest-neighbour chain of a gate's registers jumps between
# clusters, and a copy whose group straddled a jump drove registers of
# the decoder 100 um apart, with 89.9 ps of clock slew at TT against
# 60 ps (layout b12-T19). A step of more than 20 um ends a group.
GATE_GROUP_BREAK = 20

export GATE_GROUP_BREAK

# ---- settings that the eight-bank top took from layout T43 --------

# The part's layouts b12-L10 and b12-T20 meet the figures that the
# eight-bank top mends from layout T43 on (skew across the hierarchy 89.4 and
# 90.2 ps at SS, every share of a lane port within the part's budget,
# logic power within its goal), so its top keeps the settings it was
# built and signed off with: one synthesis build, the latch gates on
# their nearest leaf, early leaves by their registers alone, lanes
# trimmed by flavour alone, and lane outputs timed by the lane's views.
SYNTH_TRIES            =
LATCH_GATE_TOLERANCE   =
EARLY_LEAF_LATCHES     = 0
BLOCK_TRIM_DELAY_LIMIT =
BLOCK_OUTPUT_BUDGETS   =
