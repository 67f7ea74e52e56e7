# ------------------------------------------------------------------
# Makefile   Build targets of Fornacite-ACS by level and stage
# ------------------------------------------------------------------

THREADS ?= 4
STAGES  := synth floorplan scan global place views image timing check equiv
LEVELS  := lane top

LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

.PHONY: all $(LEVEL_TARGETS) ci-flow check-selftest clean-lane clean-top FORCE

all: lane-place top-place

# ---- one level, one stage -------------------------------------------

$(LEVEL_TARGETS):
	$(MAKE) -f flow/common/level.mk LEVEL=$(firstword $(subst -, ,$@)) \
	  THREADS=$(THREADS) $(lastword $(subst -, ,$@))

# The top places the lane by the views of its placed database.
top-floorplan top-scan top-global top-place top-image top-timing top-check top-equiv: lane-views

# Netlists that other checks read by path are made by their level.
build/lane/synth/acs_lane.v build/top/synth/acs_top.v: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=$(word 2,$(subst /, ,$@)) THREADS=$(THREADS) synth

build/lane/place/acs_lane_global.def: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) global

# ---- continuous integration ---------------------------------------------

# The lane through stitched global placement, its netlist proved
# against the RTL and its floorplan held to the plan.
ci-flow:
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) global
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) EQUIV_STAGE=global equiv
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) CHECK_STAGE=global check
	$(MAKE) check-selftest

# A floorplan that breaks the plan must be caught.
check-selftest:
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) selftest

include ci.mk

# ---- cleaning ---------------------------------------------------------------

clean-lane clean-top:
	rm -rf build/$(lastword $(subst -, ,$@))
