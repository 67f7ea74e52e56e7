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

.PHONY: ci ci-lane-function ci-top-function ci-lane-early ci-top-early

ci: ci-lane-function ci-top-function ci-flow ci-lane-early ci-top-early

# Function is judged on release 1.2, whose sources are the patched copy.
ci-lane-function: release-synth
	$(SIGNOFF) run signoff/acs_lane_metal.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lane_function

ci-top-function: release-synth
	$(SIGNOFF) run signoff/acs_top_metal.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/top_function

ci-lane-early: ci-flow
	test -f $(CI_LANE_PLACED)
	$(SIGNOFF) run signoff/acs_lane_spare.toml --early $(CI_LANE_PLACED) -j $(CI_CORES) --out $(CI_OUT)/lane_early

ci-top-early: $(CI_TOP_NETLIST)
	$(SIGNOFF) run signoff/acs_top_spare.toml --early $(CI_TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/top_early
