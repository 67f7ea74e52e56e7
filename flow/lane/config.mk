# ------------------------------------------------------------------
# config.mk   Lane partition settings by stage
# ------------------------------------------------------------------

DESIGN_NAME            = acs_lane
LANE_SDC              ?= constraints/acs_lane.sdc
SDC_FILE               = $(LANE_SDC)

# ---- synthesis ----------------------------------------------------

SYNTH_SOURCES          = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
SYNTH_BLACKBOXES       =
SYNTH_EFFORT           = high

# ---- floorplan ----------------------------------------------------

CORE_UTILIZATION       = 56
CORE_ROWS              = 156
CORE_MARGIN_X          = 1.08
CORE_MARGIN_Y          = 0.54
WIDTH_GRID             = 0.432
MACRO_PIN_PITCH        = 0.048
MACRO_HALO_X           = 2.16
MACRO_HALO_Y           = 0.54
# Offset, pitch and width of the core's M5 strap pairs (pdn.tcl), the
# largest gap between the last pair west of the SRAM and its halo, and
# the clearance between the SRAM's west edge and any pair. At a third of
# the core the SRAM's halo covered the pair at 36.48 um, and the clock
# buffers at the row ends beside it read the lane's worst drop (0.412%
# on VSS in layout L19, 2.2 um east of the pair before it, against the
# lane's 0.4%). At 39.312 um the pair at 39.18 um crossed the SRAM's
# west edge, and its vias to the SRAM's M4 bars stood 40 nm or less from
# the M4 pins (18 markers of M4.S.2 in the top, layout b12-T16).
MACRO_STRAP_PAIR       = 0.3 2.7 0.312 0.9 0.1
LANE_HALO              = 0
TAP_DISTANCE           = 25
IO_PLACER_H            = M4
IO_PLACER_V            = M5
PIN_CORNER_AVOIDANCE   = 1.08
# Pins stand three tracks apart, so that the level above reaches each
# one without crowding its neighbours.
PIN_MIN_TRACKS         = 3
# The bank pins are left to the pin placer.
BANK_PIN_SPAN          =
MIN_ROUTING_LAYER      = M2
MIN_CLK_ROUTING_LAYER  = M4
MAX_ROUTING_LAYER      = M6

# Area allowances for cells that come after synthesis: one lockup
# latch per segment end and per clock-gate domain, a clock buffer for
# every 12 flops and a hold buffer for every 4 flops.
CLOCK_SINKS_PER_BUFFER = 12
HOLD_BUFFERS_PER_FLOP  = 0.25

# ---- scan -----------------------------------------------------------

SCAN_SEGMENTS          = 4
SCAN_IN_PINS           = scan_in[%d]
SCAN_OUT_PINS          = scan_out[%d]
# A lane segment ends at the top's scan_out port with no top flop
# behind it, so it takes no lockup latch there. A latch would launch
# on the falling edge and miss the scan outputs' at-speed budget.
SCAN_END_LOCKUP        = 0
SCAN_EXCLUDE           =
SHIFT_PERIOD           = 10000

# ---- equivalence ------------------------------------------------

EQUIV_CLOCKS           = clk

# ---- placement -----------------------------------------------------

PLACE_DENSITY          = 0.62
PIN_SIDE_PORTS         =
PLACE_ARGS             = 
# Setup repair aims 10 ps past each miss, against differences between
# the router's extraction and sign-off's.
SETUP_MARGIN           = 10

# ---- clock tree ---------------------------------------------------

CLOCK_WIRE_LAYER       = M5
MACRO_CLOCK_PIN        = clk
CTS_BUFFERS            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_L
LATE_GATE_BUFFER       = $(CTS_ROOT_BUFFER)
# The SRAM's clock buffer stands at the macro's pin edge, where the
# rows end against the halo. A BUFx12 there gave the lane's worst
# static drop (0.45% at 800 ps); a BUFx4 drives the one pin as well.
MACRO_CLOCK_BUFFER     = BUFx4_ASAP7_75t_L
CTS_CLUSTER_SIZE       = 24
CTS_CLUSTER_DIAMETER   = 30
CTS_MAX_SKEW           = 30
CLOCK_PORT             = clk
CLOCK_PORTS            = clk
# Each SRAM clock pin has a buffer of its own, and lands
# MACRO_CLOCK_EARLY ps ahead of the registers' mean arrival, within
# MACRO_CLOCK_TOLERANCE, with up to MACRO_CLOCK_STEPS small buffers to
# bring it there.
MACRO_CLOCK_EARLY      = 30
MACRO_CLOCK_TOLERANCE  = 10
MACRO_CLOCK_STEPS      = 3
BLOCK_NAMES            =
BLOCK_CLOCK_PIN        = clk
BLOCK_SLOW_LIB         =
BLOCK_DRIVER_DELAY     = 0
BLOCK_BALANCE_TOLERANCE = 10
BLOCK_BALANCE_STEPS    = 0
BLOCK_DRIVER_CELLS     =
BLOCK_TRIM_FLAVOURS    =
GATE_CLOCK_PIN         = CLK
GATE_OUTPUT_PIN        = GCLK

# The egress and status gates take hdr_out_ready, whose budget is
# 530 ps into the cycle, and are split into copies with no buffer
# between a copy and its registers. The copies' registers aim at the
# mean arrival, inside the 40 ps of port skew at 800 ps and the 100 ps
# of skew across the hierarchy.
SPLIT_ALL_GATES        = 0
LATE_GATE_PORTS        = hdr_out_ready
LATE_GATE_CELL         = ICGx4_ASAP7_75t_$(PRIMARY_TAG)
WIDE_GATE_PATTERNS     =
WIDE_GATE_GROUP_SIZE   = 32
LATE_GATE_GROUP_SIZE   = 12
LATE_GATE_OFFSET       = 0
LATE_GATE_BUFFERS      = 2
LATE_GATE_PER_BUFFER   = 6
LATE_GATE_TOLERANCE    = 10
# A lockup latch gate may hang up to this many levels above its leaf.
LATCH_GATE_LEVELS      = 3
LATE_LEAF_LIMIT        =
LATE_LEAF_PASSES       = 1
TREE_DELAY_STEPS       = 0
TREE_DELAY_TOLERANCE   = 10
HANG_LIMIT             = 6
HANG_LEAVES            = 4

# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone,
# and with 6 sign-off read +2.3 ps at FF (run S9).
HOLD_MARGIN            = 9

# ---- routing --------------------------------------------------------

ROUTE_REPAIR_DESIGN    = 1
ROUTING_ADJUSTMENT     = 0.2
ECO_ROUNDS             = 3

# ---- views ----------------------------------------------------------

EXTRA_TYPICAL_LIBS     =
EXTRA_FAST_LIBS        =
EXTRA_GDS              =

export DESIGN_NAME SYNTH_EFFORT CORE_UTILIZATION CORE_ROWS CORE_MARGIN_X \
       CORE_MARGIN_Y WIDTH_GRID MACRO_PIN_PITCH MACRO_HALO_X MACRO_HALO_Y MACRO_STRAP_PAIR \
       TAP_DISTANCE IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE PIN_MIN_TRACKS BANK_PIN_SPAN LANE_HALO \
       MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
       CLOCK_SINKS_PER_BUFFER HOLD_BUFFERS_PER_FLOP SCAN_SEGMENTS \
       SCAN_IN_PINS SCAN_OUT_PINS SCAN_END_LOCKUP SCAN_EXCLUDE SHIFT_PERIOD PLACE_DENSITY PIN_SIDE_PORTS PLACE_ARGS SETUP_MARGIN \
       CLOCK_WIRE_LAYER MACRO_CLOCK_PIN CTS_BUFFERS CTS_ROOT_BUFFER LATE_GATE_BUFFER MACRO_CLOCK_BUFFER CTS_CLUSTER_SIZE \
       CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_PORT CLOCK_PORTS MACRO_CLOCK_EARLY MACRO_CLOCK_TOLERANCE MACRO_CLOCK_STEPS BLOCK_BALANCE_TOLERANCE BLOCK_BALANCE_STEPS BLOCK_DRIVER_CELLS BLOCK_TRIM_FLAVOURS BLOCK_NAMES BLOCK_CLOCK_PIN \
       BLOCK_SLOW_LIB BLOCK_DRIVER_DELAY GATE_CLOCK_PIN \
       GATE_OUTPUT_PIN SPLIT_ALL_GATES LATE_GATE_PORTS LATE_GATE_CELL WIDE_GATE_PATTERNS WIDE_GATE_GROUP_SIZE \
       LATE_GATE_GROUP_SIZE LATE_GATE_OFFSET LATE_GATE_BUFFERS LATE_GATE_PER_BUFFER LATE_GATE_TOLERANCE LATCH_GATE_LEVELS LATE_LEAF_LIMIT LATE_LEAF_PASSES TREE_DELAY_STEPS TREE_DELAY_TOLERANCE HANG_LIMIT HANG_LEAVES HOLD_MARGIN \
       ROUTE_REPAIR_DESIGN ROUTING_ADJUSTMENT ECO_ROUNDS
