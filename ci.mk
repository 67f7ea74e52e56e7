# ------------------------------------------------------------------
# ci.mk   Landing checks behind make ci
# ------------------------------------------------------------------

SIGNOFF       ?= signoff
CI_CORES      ?= 4
CI_JOBS       ?= 6
CI_OUT        ?= build/ci

# ---- early inputs -------------------------------------------------

# The lane is judged on its globally placed layout from ci-flow, and
# the top on its synthesized netlist.
CI_LANE_PLACED ?= build/lane/place/acs_lane_global.def
CI_TOP_NETLIST ?= build/top/synth/acs_top.v

# The twelve-bank part's lane and top, both through global placement
CI_B12_LANE_PLACED := build/b12/lane/place/acs_lane_global.def
CI_B12_TOP_NETLIST := build/b12/top/synth/acs_top.v

# ---- targets ------------------------------------------------------

.PHONY: ci ci-lane-function ci-top-function ci-early ci-abstract ci-b8-layout \
        ci-b12-lane-function ci-b12-top-function ci-b12-flow ci-b12-early ci-b12-layout

# Function and layout checks of both parts run side by side, each with
# its output kept together.
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=recurse ci-lane-function ci-top-function ci-b8-layout \
	  ci-b12-lane-function ci-b12-top-function ci-b12-layout

# ---- eight-bank part ----------------------------------------------

# The bench, model and RTL are the same at both grades, so function is
# judged once, at the 1.25 GHz grade.
ci-lane-function:
	$(SIGNOFF) run signoff/acs_lane_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lane_function

ci-top-function:
	$(SIGNOFF) run signoff/acs_top_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top_function

# Each part's layout chain runs its stages one at a time, since the
# top's stages start the lane's views and GDS as two prerequisites
# that share the lane's stage files.
ci-b8-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 ci-early
	$(MAKE) -j1 ci-abstract

# Constraints of both levels at both grades
ci-early: $(CI_TOP_NETLIST)
	test -f $(CI_LANE_PLACED)
	$(SIGNOFF) run signoff/acs_lane_1250.toml --early $(CI_LANE_PLACED) -j $(CI_CORES) --out $(CI_OUT)/lane_1250_early
	$(SIGNOFF) run signoff/acs_lane.toml --early $(CI_LANE_PLACED) -j $(CI_CORES) --out $(CI_OUT)/lane_early
	$(SIGNOFF) run signoff/acs_top_1250.toml --early $(CI_TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/top_1250_early
	$(SIGNOFF) run signoff/acs_top.toml --early $(CI_TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/top_early

# The top's floorplan, on the lane's views, holds release 1.2's outline,
# pins and supply pins, and the check is seen to refuse a moved pin.
ci-abstract:
	$(MAKE) top-abstract THREADS=$(THREADS)
	$(MAKE) abstract-check ABSTRACT_CANDIDATE=build/top/reports/acs_top_floorplan.lef
	$(MAKE) abstract-check-bad

# ---- twelve-bank part ---------------------------------------------

ci-b12-lane-function:
	$(SIGNOFF) run signoff/acs_lane_b12.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/b12_lane_function

ci-b12-top-function:
	$(SIGNOFF) run signoff/acs_top_b12.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/b12_top_function

ci-b12-layout:
	$(MAKE) -j1 ci-b12-flow
	$(MAKE) -j1 ci-b12-early

# The part's lane through stitched global placement, proved against the
# RTL and held to the plan; then the top, placed on the lane's views,
# held to the part's own outline, corridors and bank rows.
ci-b12-flow:
	$(MAKE) -f flow/common/level.mk LEVEL=lane PART=b12 THREADS=$(THREADS) global
	$(MAKE) -f flow/common/level.mk LEVEL=lane PART=b12 THREADS=$(THREADS) EQUIV_STAGE=global equiv
	$(MAKE) -f flow/common/level.mk LEVEL=lane PART=b12 THREADS=$(THREADS) CHECK_STAGE=global check
	$(MAKE) PART=b12 THREADS=$(THREADS) top-global
	$(MAKE) -f flow/common/level.mk LEVEL=top PART=b12 THREADS=$(THREADS) CHECK_STAGE=global check

ci-b12-early:
	test -f $(CI_B12_LANE_PLACED)
	test -f $(CI_B12_TOP_NETLIST)
	$(SIGNOFF) run signoff/acs_lane_b12.toml --early $(CI_B12_LANE_PLACED) -j $(CI_CORES) --out $(CI_OUT)/b12_lane_early
	$(SIGNOFF) run signoff/acs_top_b12.toml --early $(CI_B12_TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/b12_top_early
