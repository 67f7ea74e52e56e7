# ------------------------------------------------------------------
# ci.mk   Landing checks behind make ci
# ------------------------------------------------------------------

SIGNOFF       ?= signoff
CI_CORES      ?= 4
CI_OUT        ?= build/ci

# ---- early inputs -------------------------------------------------

# The lane is judged on its globally placed layout from ci-flow, and
# the top on its synthesized netlist.
CI_LANE_PLACED ?= build/lane/place/acs_lane_global.def
CI_TOP_NETLIST ?= build/top/synth/acs_top.v

# ---- targets ------------------------------------------------------

.PHONY: ci ci-lane-function ci-top-function ci-early ci-abstract

ci: ci-lane-function ci-top-function ci-flow ci-early ci-abstract

# The bench, model and RTL are the same at both grades, so function is
# judged once, at the 1.25 GHz grade.
ci-lane-function:
	$(SIGNOFF) run signoff/acs_lane_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lane_function

ci-top-function:
	$(SIGNOFF) run signoff/acs_top_1250.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top_function

# Constraints of both levels at both grades
ci-early: ci-flow $(CI_TOP_NETLIST)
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
