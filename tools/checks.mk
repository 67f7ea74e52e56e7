# ------------------------------------------------------------------
# checks.mk   Tool commands behind the project's own checks
# ------------------------------------------------------------------

CHECK_SIM_TOOL    := poppy
CHECK_LAYOUT_TOOL := laypnr

# Both commands are single lines, so that a recipe can test their
# exit status on the same line.

# ---- simulation -----------------------------------------------------

# Four states, every register and memory unknown at the start, cells
# without delays. The simulator exits 1 on $error or a failed
# assertion.
# $(1) file list, $(2) top, $(3) options and plusargs, $(4) log
define run_check_sim
$(CHECK_SIM_TOOL) sim -f $(1) -nospecify --top $(2) --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1
endef

# The same run, with the toggle counts of the nets of one scope written
# as SAIF from a start time until the run ends. The scope is a dotted
# path and the start is in ticks of 1 ps.
# $(1) file list, $(2) top, $(3) plusargs, $(4) scope, $(5) start,
# $(6) SAIF, $(7) log
define run_activity_sim
$(CHECK_SIM_TOOL) sim -f $(1) -nospecify --top $(2) --threads $(THREADS) --build-threads $(THREADS) --activity $(6) --activity-scope $(4) --activity-from $(5) $(3) > $(7) 2>&1
endef

# ---- layout and timing ----------------------------------------------

# $(1) script, $(2) log
define run_check_layout
$(CHECK_LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef
