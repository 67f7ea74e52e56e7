# ------------------------------------------------------------------
# Makefile   Build targets of Fornacite-ACS by level and stage
# ------------------------------------------------------------------

THREADS ?= 4
# The part built: b8 (eight banks, release 2.1) or b12 (twelve banks).
# Each part has its own build folder and settings (flow/parts/).
PART    ?= b8
STAGES  := synth floorplan scan global place cts route eco final gds views sdc image timing check equiv abstract
LEVELS  := lane top

LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

.PHONY: all $(LEVEL_TARGETS) ci-flow check-selftest signoff signoff-part release release-part clean-lane clean-top FORCE

all: lane-place top-place

# ---- one level, one stage -------------------------------------------

$(LEVEL_TARGETS):
	$(MAKE) -f flow/common/level.mk LEVEL=$(firstword $(subst -, ,$@)) \
	  THREADS=$(THREADS) PART=$(PART) $(lastword $(subst -, ,$@))

# The top places and times the lane by the views of its routed
# database, and merges the lane's GDS into its own.
$(filter-out top-synth,$(addprefix top-,$(STAGES))): lane-views lane-gds

# Netlists that other checks read by path are made by their level.
build/lane/synth/acs_lane.v build/top/synth/acs_top.v: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=$(word 2,$(subst /, ,$@)) THREADS=$(THREADS) synth

build/lane/place/acs_lane_global.def: FORCE
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) global

# ---- spare cells ----------------------------------------------------------

# Spare cells are the last stage, on each level's routed layout, as the
# spare-cell ECO of release 1.1 added them. Each level writes its
# layout, GDS, views and constraints of both grades under build/spare,
# which sign-off, the own checks and the hand-off read. The top's
# stages read the lane's views before the stage, and its spare stage
# the lane's after it.
SPARE_STAGES := spare final gds views sdc

.PHONY: lane-spare top-spare

lane-spare: lane-final
	$(MAKE) -f flow/eco/spare.mk LEVEL=lane THREADS=$(THREADS) PART=$(PART) $(SPARE_STAGES)

top-spare: top-final lane-spare
	$(MAKE) -f flow/eco/spare.mk LEVEL=top THREADS=$(THREADS) PART=$(PART) $(SPARE_STAGES)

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
include tests/abstract.mk
include flow/scan_map.mk
include flow/handoff.mk

# ---- sign-off -----------------------------------------------------------------

SIGNOFF_CORES ?= 4
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_FLAGS ?=
# The eight-bank part is judged at both grades, the twelve-bank part at
# 1.25 GHz alone.
SIGNOFF_RUNS_b8   := acs_lane_1250 acs_top_1250 acs_lane acs_top
SIGNOFF_RUNS_b12  := acs_lane_b12 acs_top_b12
SIGNOFF_RUNS      := $(SIGNOFF_RUNS_$(PART))
FLAT_GRADES_b8    := 1125
FLAT_GRADES_b12   :=

# Both levels are built once and judged at both grades, each lane run
# ahead of the top run of its grade, since the top reads its verdict.
# The project's own checks then run at each grade. Every run and check
# always runs, and the target fails if any failed. Only the lines of
# the own checks name the sub-make, so that a dry run (make -n) starts
# no sign-off run.
signoff-part: top-spare
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/failed
	for run in $(SIGNOFF_RUNS); do \
	  $(SIGNOFF) run signoff/$$run.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$run \
	    || touch $(SIGNOFF_OUT)/failed; \
	done
	$(MAKE) own-checks GRADE=1250 || touch $(SIGNOFF_OUT)/failed
	$(foreach grade,$(FLAT_GRADES_$(PART)),$(MAKE) flat-timing GRADE=$(grade) || touch $(SIGNOFF_OUT)/failed;)
	$(MAKE) scan-map || touch $(SIGNOFF_OUT)/failed
	test ! -f $(SIGNOFF_OUT)/failed

# Both parts, each built and judged in full, the second also when the
# first fails.
signoff:
	status=0; \
	$(MAKE) signoff-part PART=b8 || status=1; \
	$(MAKE) signoff-part PART=b12 || status=1; \
	exit $$status

# The release bars, on the layouts that the targets above have built.
release:
	status=0; \
	$(MAKE) release-part PART=b8 || status=1; \
	$(MAKE) release-part PART=b12 || status=1; \
	exit $$status

release-part:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/release_failed
	for run in $(SIGNOFF_RUNS); do \
	  $(SIGNOFF) run signoff/$$run.toml --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$run \
	    || touch $(SIGNOFF_OUT)/release_failed; \
	done
	test ! -f $(SIGNOFF_OUT)/release_failed

# ---- DRC coverage -------------------------------------------------------------

# Sign-off's DRC deck runs on a draw of windows. Further draws come from
#   signoff run signoff/acs_LEVEL_1250.toml --only drc --seed N --out $(DRC_SEED_DIR)/acs_LEVEL_seedN
# and this target lists the windows that the finished runs drew, with
# the release run's own draw, in runs/.
DRC_SEED_DIR ?= $(SIGNOFF_OUT)/drc
DRC_WINDOWS  := $${PYTHON_EXE:-python3} flow/common/drc_windows.py
drc_runs      = $(SIGNOFF_OUT)/acs_$(1)_1250 $(patsubst %/report.json,%,$(sort $(wildcard $(DRC_SEED_DIR)/acs_$(1)_seed*/report.json)))

.PHONY: drc-coverage

drc-coverage:
	$(DRC_WINDOWS) --def build/spare/lane/final/acs_lane.def --table runs/drc_coverage_lane.tsv $(call drc_runs,lane)
	$(DRC_WINDOWS) --def build/spare/top/final/acs_top.def --table runs/drc_coverage_top.tsv $(call drc_runs,top)

# ---- cleaning ---------------------------------------------------------------

clean-lane clean-top:
	rm -rf $(PART_BUILD)/$(lastword $(subst -, ,$@))
