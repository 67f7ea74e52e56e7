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
LANE_HALO              = 0
TAP_DISTANCE           = 25
IO_PLACER_H            = M4
IO_PLACER_V            = M5
PIN_CORNER_AVOIDANCE   = 1.08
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

# ---- equivalence ------------------------------------------------

EQUIV_CLOCKS           = clk

# ---- placement -----------------------------------------------------

PLACE_DENSITY          = 0.62
SETUP_MARGIN           = 0

export DESIGN_NAME SYNTH_EFFORT CORE_UTILIZATION CORE_ROWS CORE_MARGIN_X \
       CORE_MARGIN_Y WIDTH_GRID MACRO_PIN_PITCH MACRO_HALO_X MACRO_HALO_Y \
       TAP_DISTANCE IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE LANE_HALO \
       MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
       CLOCK_SINKS_PER_BUFFER HOLD_BUFFERS_PER_FLOP SCAN_SEGMENTS \
       SCAN_IN_PINS SCAN_OUT_PINS SCAN_END_LOCKUP SCAN_EXCLUDE PLACE_DENSITY SETUP_MARGIN
