# ------------------------------------------------------------------
# config.mk   Top level settings by stage
# ------------------------------------------------------------------

DESIGN_NAME            = acs_top
TOP_SDC               ?= constraints/acs_top.sdc
SDC_FILE               = $(TOP_SDC)

# ---- synthesis ----------------------------------------------------

SYNTH_SOURCES          = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SYNTH_BLACKBOXES       = acs_lane
SYNTH_EFFORT           = high
# The build hangs on the order in which synthesis meets the gates, so
# that any edit of the text draws it anew: one edit of the TAP alone
# took the top from 7,726 to 7,978 cells, and layout then added 331
# repair buffers (layouts T35 and T39). Eight builds from other seeds
# are made, and the best by the estimate stands.
SYNTH_TRIES            = 8

# ---- hardened lane ------------------------------------------------

LANE_NAME              = acs_lane
LANE_VIEWS             = build/lane/views
EXTRA_LEFS             = $(LANE_VIEWS)/$(LANE_NAME).lef
EXTRA_LIBS             = $(LANE_VIEWS)/$(LANE_NAME)_slow.lib
EXTRA_TYPICAL_LIBS     = $(LANE_VIEWS)/$(LANE_NAME)_typical.lib
EXTRA_FAST_LIBS        = $(LANE_VIEWS)/$(LANE_NAME)_fast.lib
EXTRA_LATENCIES        = $(LANE_VIEWS)/$(LANE_NAME)_slow.latency
EXTRA_GDS              = build/lane/final/$(LANE_NAME).gds
EXTRA_RC_TCL           = flow/top/rc.tcl
LANE_INSTANCE_FORMAT   = u_lane%d

# ---- floorplan ----------------------------------------------------

CORE_UTILIZATION       = 56
WIDTH_GRID             = 0.432
EDGE_X                 = 3.024
NORTH_EDGE             = 1.62
LANE_CHANNEL           = 4.86
SOUTH_STRIP_MIN        = 14.04
BANK_CHANNEL           = 8.1
BANK_ROW_GAP           = 8.1
# The eight banks stand in one row, which sets the die's width.
BANK_ROWS              = 1
CORRIDOR_MIN           = $(EDGE_X)
DIE_WIDTH_MIN          = 0
# The specification's outline, about 1.5 times taller than wide
OUTLINE_ASPECT_MIN     = 1.35
OUTLINE_ASPECT_MAX     = 1.65
DIE_AREA_MAX           =
# Only the TAP is held in the south strip. The configuration decoder
# and the BIST controller read every bank and lane, and held there
# their buses filled the corridors beside lane 3 (global route 1,500
# gcell edges over, against none when they float).
SOUTH_MODULES          = u_tap_ctrl
# The decoder's control registers, which load from the configuration
# link's valid and ready inputs, also stand in the strip, beside those
# pins, since at 800 ps the link leaves 295 ps of the cycle inside the
# block. The link's data registers are moved to their own pins after
# placement, and the wide read data stay with the banks and lanes.
SOUTH_CELLS            = u_cfg_decoder.ready* u_cfg_decoder.response_valid* u_cfg_decoder.beat_valid* \
                         u_cfg_decoder.expect_data* u_cfg_decoder.state* u_cfg_decoder.context_select* \
                         u_cfg_decoder.read_answered* u_cfg_decoder.slot_granted*
# Registers held in the bank strip's logic bands, as band:pattern
BAND_CELLS             =
MACRO_PIN_PITCH        = 0.048
MACRO_HALO_X           = 1.08
MACRO_HALO_Y           = 0.54
LANE_HALO              = 0.54
TAP_DISTANCE           = 25
# Pins keep release 1.2's positions, read from its abstract.
PIN_REFERENCE_LEF      = tests/cases/acs_top_release_1_2.lef
MIN_ROUTING_LAYER      = M2
MIN_CLK_ROUTING_LAYER  = M4
MAX_ROUTING_LAYER      = M7

# Area allowances, as for the lane.
CLOCK_SINKS_PER_BUFFER = 12
HOLD_BUFFERS_PER_FLOP  = 0.25

# ---- scan -----------------------------------------------------------

SCAN_SEGMENTS          = 16
SCAN_LANE_SEGMENTS     = 4
SCAN_IN_PINS           = scan_in[%d]
SCAN_OUT_PINS          = scan_out[%d]
# Every top segment ends in a lane, across the partition boundary.
SCAN_END_LOCKUP        = 1
SCAN_EXCLUDE           = *u_reset_sync*
SHIFT_PERIOD           = 10000

# ---- equivalence ------------------------------------------------

EQUIV_CLOCKS           = clk tck

# ---- placement -----------------------------------------------------

PLACE_DENSITY          = 0.62
# Registers of the configuration link stand beside their pins.
PIN_SIDE_PORTS         = cfg_*
PLACE_ARGS             = -routability_driven
# Setup repair aims 10 ps past each miss, against differences between
# the router's extraction and sign-off's.
SETUP_MARGIN           = 10
# Timing repair can leave the reset multiplexers of scan mode on the
# rst_n pin beside the buffers that it made, which the port buffer rule
# of sign-off refuses, so loads left on an input pin after repair go
# behind a buffer of their own.
PORT_BUFFER_AFTER_REPAIR = 1

# ---- clock tree ---------------------------------------------------

# The lanes are joined to the register tree ahead of the top's own
# registers by the latency that their views give, less the delay of
# the buffer that drives each lane's clock pin. Lanes that come early
# get small buffers that bring them within 10 ps of the latest lane.
CLOCK_WIRE_LAYER       = M5
CLOCK_PORT             = clk
CLOCK_PORTS            = clk tck
MACRO_CLOCK_PIN        = clk
# Each SRAM clock pin has a buffer of its own, and lands
# MACRO_CLOCK_EARLY ps ahead of the registers' mean arrival, within
# MACRO_CLOCK_TOLERANCE, with up to MACRO_CLOCK_STEPS small buffers to
# bring it there. The banks aim at the mean, since the lanes' SRAMs,
# 30 ps early, already set the earliest pin of the skew across the
# hierarchy.
MACRO_CLOCK_EARLY      = 0
MACRO_CLOCK_TOLERANCE  = 10
# Three were not enough when a bank pin was hung again higher up the
# tree: six of the eight landed 27 to 62 ps before the mean.
MACRO_CLOCK_STEPS      = 6
BLOCK_NAMES            = $(LANE_NAME)
BLOCK_CLOCK_PIN        = clk
BLOCK_SLOW_LIB         = $(EXTRA_LIBS)
BLOCK_DRIVER_DELAY     = 60
# Lanes that land earlier than the latest lane by more than the
# tolerance get small clock buffers ahead of their own.
BLOCK_BALANCE_TOLERANCE = 10
BLOCK_BALANCE_STEPS    = 3
# Sizes tried for the buffer that drives a lane's clock pin, once the
# register tree has its delay
BLOCK_DRIVER_CELLS     = $(foreach size,4 5 6f 8 10 12 16f,BUFx$(size)_ASAP7_75t_L)
# Flavours tried for the buffers that feed a lane, on extracted wires,
# for up to three buffers ahead of its pin
BLOCK_TRIM_FLAVOURS    = SL L R
BLOCK_TRIM_CHAIN       = 3
# A lane whose registers stay more than 5 ps before the mean with every
# flavour takes this buffer ahead of its pin, and its flavours are set
# again.
BLOCK_TRIM_DELAY_LIMIT = 5
BLOCK_TRIM_DELAY_CELL  = BUFx4_ASAP7_75t_L
# The lane's output budgets in ps (specification, section 12.1), which
# the flow holds the top's share of each lane output to, with 25 ps of
# uncertainty and 10 ps for the derates
BLOCK_OUTPUT_BUDGETS   = hdr_out_slot* 515 hdr_out_action* 515 hdr_out_egress* 515 hdr_out_reason* 515 \
                         hdr_out_valid 545 bank_req_* 590 maint_rsp_* 560 bist_fail 545
BLOCK_BUDGET_UNCERTAINTY = 25
BLOCK_BUDGET_MARGIN    = 10
GATE_CLOCK_PIN         = CLK
GATE_OUTPUT_PIN        = GCLK
SPLIT_ALL_GATES        = 1
LATE_GATE_PORTS        =
LATE_GATE_CELL         = ICGx4_ASAP7_75t_$(PRIMARY_TAG)
# The decoder's bank gate and the BIST sequencer's gates hold compact
# register groups through the workload, so their copies drive 32
# registers each, within the 30 to 60 of the plan, with no buffer
# between. The decoder's request registers lie spread along the link's
# pins, where 32 a copy gave 102 ps of clock slew (layout T33), so
# their copies drive eight.
WIDE_GATE_PATTERNS     = u_cfg_decoder.u_bank_gate* u_mbist_ctrl.*
WIDE_GATE_GROUP_SIZE   = 32
# Other copies drive eight registers. Four, as in release 2.0, took
# 0.21 mW more in copies and their buffers (trials T30 and T31).
LATE_GATE_GROUP_SIZE   = 8
LATE_GATE_OFFSET       = 0
LATE_GATE_BUFFERS      = 2
LATE_GATE_PER_BUFFER   = 6
LATE_GATE_TOLERANCE    = 10
# A lockup latch gate may hang up to this many levels above its leaf.
LATCH_GATE_LEVELS      = 3
# A latch further than this from the mean has its gate tried on the
# nets above the four nearest leaves as well.
LATCH_GATE_TOLERANCE   = 15
# Leaves whose registers come more than 20 ps after the mean are fed
# from higher up, to keep the configuration port registers inside the
# 40 ps of port skew at 800 ps on routed wires.
LATE_LEAF_LIMIT        = 20
LATE_LEAF_PASSES       = 1
# Leaves whose registers come more than 10 ps before the mean take up
# to three delay buffers. The configuration decoder's registers beside
# the banks and the south pins came 40 to 52 ps before the flat mean,
# which cost their paths from the link's ready input the same.
EARLY_LEAF_LIMIT       = 10
EARLY_LEAF_STEPS       = 3
# Lockup latches count among the early leaves' sinks, and latch gates
# on a delayed leaf are hung again.
EARLY_LEAF_LATCHES     = 1
CTS_BUFFERS            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_L
LATE_GATE_BUFFER       = $(CTS_ROOT_BUFFER)
MACRO_CLOCK_BUFFER     = $(CTS_ROOT_BUFFER)
CTS_CLUSTER_SIZE       = 24
CTS_CLUSTER_DIAMETER   = 30
CTS_MAX_SKEW           = 30
TREE_DELAY_STEPS       = 8
# The register tree aims at the lanes' mean, within half a delay buffer.
TREE_DELAY_TOLERANCE   = 11
# Each tree net takes at most six loads from the steps after the tree
# builder, which choose among the nets above the four nearest leaves.
HANG_LIMIT             = 6
HANG_LEAVES            = 4
# Hold repair aims 10 ps past each miss, against differences between
# the router's extraction and sign-off's and the budgets' reference
# register, which sign-off picks on its own wires. With 6, sign-off
# read -1.7 ps at the configuration inputs (layout tries), and with 8
# +5.7 ps (trial T30 of release 2.1).
HOLD_MARGIN            = 10

# ---- routing --------------------------------------------------------

# The corridor beside lane 3 from the south strip carries the
# configuration link up the die. With 10 ps of setup margin, global
# routing at an adjustment of 0.2 left it 76 tracks short (1,200 nets
# across 1,124 tracks at 0 to 13.1 um, 14.8 to 24.5 um), and at 0.1 it
# routed with no marker.
ROUTE_REPAIR_DESIGN    = 1
ROUTING_ADJUSTMENT     = 0.1
ECO_ROUNDS             = 3

export DESIGN_NAME SYNTH_EFFORT SYNTH_TRIES LANE_NAME LANE_INSTANCE_FORMAT CORE_UTILIZATION \
       WIDTH_GRID EDGE_X NORTH_EDGE LANE_CHANNEL SOUTH_STRIP_MIN BANK_CHANNEL \
       BANK_ROW_GAP BAND_CELLS BANK_ROWS CORRIDOR_MIN DIE_WIDTH_MIN OUTLINE_ASPECT_MIN OUTLINE_ASPECT_MAX DIE_AREA_MAX SOUTH_MODULES SOUTH_CELLS MACRO_PIN_PITCH MACRO_HALO_X MACRO_HALO_Y LANE_HALO TAP_DISTANCE \
       PIN_REFERENCE_LEF MIN_ROUTING_LAYER \
       MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_SINKS_PER_BUFFER \
       HOLD_BUFFERS_PER_FLOP SCAN_SEGMENTS SCAN_LANE_SEGMENTS SCAN_IN_PINS \
       SCAN_OUT_PINS SCAN_END_LOCKUP SCAN_EXCLUDE SHIFT_PERIOD PLACE_DENSITY PIN_SIDE_PORTS PLACE_ARGS SETUP_MARGIN PORT_BUFFER_AFTER_REPAIR \
       CLOCK_WIRE_LAYER CLOCK_PORT CLOCK_PORTS MACRO_CLOCK_PIN MACRO_CLOCK_EARLY MACRO_CLOCK_TOLERANCE MACRO_CLOCK_STEPS BLOCK_BALANCE_TOLERANCE BLOCK_BALANCE_STEPS BLOCK_DRIVER_CELLS BLOCK_TRIM_FLAVOURS BLOCK_TRIM_CHAIN BLOCK_TRIM_DELAY_LIMIT BLOCK_TRIM_DELAY_CELL BLOCK_OUTPUT_BUDGETS BLOCK_BUDGET_UNCERTAINTY BLOCK_BUDGET_MARGIN BLOCK_NAMES \
       BLOCK_CLOCK_PIN BLOCK_SLOW_LIB BLOCK_DRIVER_DELAY GATE_CLOCK_PIN \
       GATE_OUTPUT_PIN SPLIT_ALL_GATES LATE_GATE_PORTS LATE_GATE_CELL WIDE_GATE_PATTERNS WIDE_GATE_GROUP_SIZE LATE_GATE_GROUP_SIZE \
       LATE_GATE_OFFSET LATE_GATE_BUFFERS LATE_GATE_PER_BUFFER LATE_GATE_TOLERANCE LATCH_GATE_LEVELS LATCH_GATE_TOLERANCE LATE_LEAF_LIMIT LATE_LEAF_PASSES EARLY_LEAF_LIMIT EARLY_LEAF_STEPS EARLY_LEAF_LATCHES CTS_BUFFERS CTS_ROOT_BUFFER LATE_GATE_BUFFER MACRO_CLOCK_BUFFER \
       CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW TREE_DELAY_STEPS TREE_DELAY_TOLERANCE HANG_LIMIT HANG_LEAVES HOLD_MARGIN \
       ROUTE_REPAIR_DESIGN ROUTING_ADJUSTMENT ECO_ROUNDS
