# ------------------------------------------------------------------
# Makefile   Build targets of Fornacite-ACS by level and stage
# ------------------------------------------------------------------

THREADS ?= 4
STAGES  := synth floorplan scan global place cts route eco final gds views sdc image timing check equiv
LEVELS  := lane top

LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

.PHONY: all $(LEVEL_TARGETS) ci-flow check-selftest signoff release clean-lane clean-top FORCE

all: lane-place top-place

# ---- one level, one stage -------------------------------------------

$(LEVEL_TARGETS):
	$(MAKE) -f flow/common/level.mk LEVEL=$(firstword $(subst -, ,$@)) \
	  THREADS=$(THREADS) $(lastword $(subst -, ,$@))

# The top places and times the lane by the views of its routed
# database, and merges the lane's GDS into its own.
$(filter-out top-synth,$(addprefix top-,$(STAGES))): lane-views lane-gds

# Netlists that other checks read by path are made by their level.
build/lane/synth/acs_lane.v build/top/synth/acs_top.v: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=$(word 2,$(subst /, ,$@)) THREADS=$(THREADS) synth

build/lane/place/acs_lane_global.def: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) global

# ---- spare-cell ECO ----------------------------------------------------

# Release 1.1 adds spare cells to the routed layouts of release 1.0,
# which the stages above still build. Each level's ECO writes its
# layout, GDS, views and constraints under build/spare, and the top's
# ECO reads the lane's from there.
SPARE_STAGES := spare final gds views sdc

.PHONY: lane-spare top-spare

lane-spare: lane-final
	$(MAKE) -f flow/eco/spare.mk LEVEL=lane THREADS=$(THREADS) $(SPARE_STAGES)

top-spare: top-final lane-spare
	$(MAKE) -f flow/eco/spare.mk LEVEL=top THREADS=$(THREADS) $(SPARE_STAGES)

# ---- release 1.2: metal-only functional ECO ------------------------------

# Release 1.2 changes function on the spare cells of release 1.1, in
# metal and via layers only. Its RTL and bench changes are a patch in
# eco/, applied to a copy under build/release_1_2/src and synthesized
# there, and its layouts, views and constraints go under build/metal.
include flow/eco/release.mk
include flow/eco/gds_xor.mk

.PHONY: lane-metal top-metal

lane-metal: lane-spare release-synth
	$(MAKE) -f flow/eco/metal.mk LEVEL=lane THREADS=$(THREADS) nets fix final gds views latency sdc

top-metal: top-spare lane-metal
	$(MAKE) -f flow/eco/metal.mk LEVEL=top THREADS=$(THREADS) nets fix final gds views sdc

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
include tests/own.mk
include flow/scan_map.mk
include flow/handoff.mk

# ---- sign-off -----------------------------------------------------------------

SIGNOFF_CORES ?= 4
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_FLAGS ?=

# Release 1.2: every level is rebuilt to its release 1.0 layout, the
# spare-cell ECO of release 1.1 runs on it, and the metal-only ECO of
# release 1.2 on that. The release 1.2 layouts are judged in turn, the
# lane first, since the top's run reads the lane's verdict, and the
# project's own checks run on them with the patched sources. Every run
# and check always runs, and the target fails if any failed.
# Only the lines of the own checks name the sub-make, so that a dry run
# (make -n) starts no sign-off run.
RELEASE_CHECKS := LAYOUT_ROOT=build/metal SOURCE_ROOT=$(RELEASE_SRC)/

signoff: top-metal
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/failed
	$(SIGNOFF) run signoff/acs_lane_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/acs_lane_metal \
	  || touch $(SIGNOFF_OUT)/failed
	$(SIGNOFF) run signoff/acs_top_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/acs_top_metal \
	  || touch $(SIGNOFF_OUT)/failed
	$(MAKE) own-checks $(RELEASE_CHECKS) || touch $(SIGNOFF_OUT)/failed
	$(MAKE) scan-map $(RELEASE_CHECKS) || touch $(SIGNOFF_OUT)/failed
	$(MAKE) gds-xor-lane gds-xor-top || touch $(SIGNOFF_OUT)/failed
	test ! -f $(SIGNOFF_OUT)/failed

# The release bars, on the layouts that the target above has built.
# Each level writes to a folder of its own, and both always run.
release:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/release_failed
	$(SIGNOFF) run signoff/acs_lane_metal.toml --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acs_lane_metal_release \
	  || touch $(SIGNOFF_OUT)/release_failed
	$(SIGNOFF) run signoff/acs_top_metal.toml --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acs_top_metal_release \
	  || touch $(SIGNOFF_OUT)/release_failed
	test ! -f $(SIGNOFF_OUT)/release_failed

# ---- DRC coverage -------------------------------------------------------------

# Sign-off's DRC deck runs on a draw of windows. Further draws of the
# ECO layouts come from
#   signoff run signoff/acs_LEVEL_spare.toml --only drc --seed N --out $(DRC_SEED_DIR)/acs_LEVEL_seedN
# and this target lists the windows that the finished runs drew, with
# the release run's own draw, in runs/.
DRC_SEED_DIR ?= $(SIGNOFF_OUT)/drc
DRC_WINDOWS  := $${PYTHON_EXE:-python3} flow/common/drc_windows.py
drc_runs      = $(SIGNOFF_OUT)/acs_$(1)_spare $(patsubst %/report.json,%,$(sort $(wildcard $(DRC_SEED_DIR)/acs_$(1)_seed*/report.json)))

.PHONY: drc-coverage

drc-coverage:
	$(DRC_WINDOWS) --def build/spare/lane/final/acs_lane.def --table runs/drc_coverage_lane.tsv $(call drc_runs,lane)
	$(DRC_WINDOWS) --def build/spare/top/final/acs_top.def --table runs/drc_coverage_top.tsv $(call drc_runs,top)

# Release 1.2: the windows that hold a changed wire, in the lane and,
# with the lane's changes at each of its instances, at the top, must
# each be drawn by the release run or a seeded run of the 1.2 layouts,
#   signoff run signoff/acs_LEVEL_metal.toml --only drc --seed N --out $(DRC_SEED_DIR)/acs_LEVEL_metal_seedN
metal_drc_runs = $(SIGNOFF_OUT)/acs_$(1)_metal $(patsubst %/report.json,%,$(sort $(wildcard $(DRC_SEED_DIR)/acs_$(1)_metal_seed*/report.json)))

.PHONY: drc-coverage-metal

drc-coverage-metal:
	status=0; \
	$(DRC_WINDOWS) --def build/metal/lane/final/acs_lane.def --changed build/metal/lane/reports/acs_lane_fix_nets.tsv \
	  --table runs/drc_coverage_lane_metal.tsv $(call metal_drc_runs,lane) || status=1; \
	$(DRC_WINDOWS) --def build/metal/top/final/acs_top.def --changed build/metal/top/reports/acs_top_fix_nets.tsv \
	  --block build/metal/lane/final/acs_lane.def:build/metal/lane/reports/acs_lane_fix_nets.tsv:acs_lane \
	  --table runs/drc_coverage_top_metal.tsv $(call metal_drc_runs,top) || status=1; \
	exit $$status

# ---- cleaning ---------------------------------------------------------------

clean-lane clean-top:
	rm -rf build/$(lastword $(subst -, ,$@))
