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

# ---- hardened lane ------------------------------------------------

LANE_NAME              = acs_lane
LANE_VIEWS             = build/lane/views
EXTRA_LEFS             = $(LANE_VIEWS)/$(LANE_NAME).lef
EXTRA_LIBS             = $(LANE_VIEWS)/$(LANE_NAME).lib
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
SOUTH_MODULES          = u_cfg_decoder u_tap_ctrl u_mbist_ctrl
MACRO_PIN_PITCH        = 0.048
MACRO_HALO_X           = 1.08
MACRO_HALO_Y           = 0.54
LANE_HALO              = 0.54
TAP_DISTANCE           = 25
IO_PLACER_H            = M4
IO_PLACER_V            = M5
PIN_CORNER_AVOIDANCE   = 1.08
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

# ---- equivalence ------------------------------------------------

EQUIV_CLOCKS           = clk tck

# ---- placement -----------------------------------------------------

PLACE_DENSITY          = 0.62
SETUP_MARGIN           = 0

export DESIGN_NAME SYNTH_EFFORT LANE_NAME LANE_INSTANCE_FORMAT CORE_UTILIZATION \
       WIDTH_GRID EDGE_X NORTH_EDGE LANE_CHANNEL SOUTH_STRIP_MIN BANK_CHANNEL \
       BANK_ROW_GAP SOUTH_MODULES MACRO_PIN_PITCH MACRO_HALO_X MACRO_HALO_Y LANE_HALO TAP_DISTANCE \
       IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE MIN_ROUTING_LAYER \
       MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_SINKS_PER_BUFFER \
       HOLD_BUFFERS_PER_FLOP SCAN_SEGMENTS SCAN_LANE_SEGMENTS SCAN_IN_PINS \
       SCAN_OUT_PINS SCAN_END_LOCKUP SCAN_EXCLUDE PLACE_DENSITY SETUP_MARGIN
