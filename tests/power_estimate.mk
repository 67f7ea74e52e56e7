# ------------------------------------------------------------------
# power_estimate.mk   Workload power of a level at any stage
# ------------------------------------------------------------------

.PHONY: lane-power-estimate top-power-estimate power-estimate-bad

# ================================================================
# Stage and folders
# ================================================================

# BUILD_DIR is the level's build folder, as for the flow, and the
# report goes under it unless POWER_DIR names another folder. The top
# reads the views of the lane that it was built with.
POWER_STAGE     ?= place
POWER_LANE_DIR  ?= build/lane

power_build      = $(if $(BUILD_DIR),$(BUILD_DIR),build/$(1))
power_out        = $(if $(POWER_DIR),$(POWER_DIR),$(call power_build,$(1))/power/$(POWER_STAGE))

# $(1) level, $(2) suffix
power_stage_file = $(if $(filter final,$(POWER_STAGE)),$(call power_build,$(1))/final/acs_$(1)$(2),$(call power_build,$(1))/place/acs_$(1)_$(POWER_STAGE)$(2))

# Only the final stage has extracted parasitics, at the corner of the
# power run. Every other stage is estimated from its placement, unless
# POWER_SPEF names a file.
POWER_SPEF      ?=
power_spef       = $(if $(POWER_SPEF),$(POWER_SPEF),$(if $(filter final,$(POWER_STAGE)),$(call power_build,$(1))/final/acs_$(1)_typical.spef))

# ================================================================
# Grade and window
# ================================================================

# The period, the window and the SRAM's counted power are read from
# the grade's constraints and the locked limits, so that the estimate
# counts what sign-off counts.
POWER_GRADE     ?= 1250
power_limits     = signoff/acs_$(1)$(if $(filter 1125,$(POWER_GRADE)),,_$(POWER_GRADE)).limits.toml
power_limit      = $(shell awk -F '=' '/^$(2) *=/ { gsub(/[ "]/, "", $$2); print $$2; exit }' $(call power_limits,$(1)))
power_ticks      = $(shell awk 'BEGIN { printf "%d", $(1) * 1000 }')
POWER_PERIOD_NS  = $(shell awk '/core_period/ { print $$3 / 1000.0 }' constraints/grades/$(POWER_GRADE).sdc)

# ================================================================
# Settings of the estimate
# ================================================================

# Sign-off's power run needs activity on 95% of the pins. The estimate
# asks more, since a pin without activity falls back to a default rate
# that can hide the change under study.
POWER_UNANNOTATED_LIMIT ?= 1.0

# A clock net with more sinks than this has no tree yet.
POWER_CLOCK_LEAF_LIMIT  ?= 64

# Before the tree, register clock pins see 21 ps, the mean leaf slew of
# release 2.0's routed lane at the typical corner. Each pin then adds
# tree power in proportion to its toggles: the figures per pin toggling
# every cycle bring release 2.0's placed layouts to their sign-off clock
# power (lane 3.05 mW, top 2.42 mW). The top's figure is the larger,
# since its tree also reaches the lanes and banks across the die.
POWER_CLOCK             := clk
POWER_CLOCK_WIRE_LAYER  := M5
POWER_CLOCK_LEAF_SLEW   ?= 21
POWER_TREE_UW_lane      ?= 0.60
POWER_TREE_UW_top       ?= 1.95

power_sdc        = constraints/grades/$(POWER_GRADE).sdc constraints/modes/func.sdc constraints/acs_$(1).sdc

POWER_BENCH      := model/acs_model.sv tb/acs_fault_pkg.sv tb/acs_tb_pkg.sv tb/acs_tb.sv \
                    tests/power_ram_output.sv tests/power_activity_tb.sv
POWER_COMMON_RTL := rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

# The lane's run holds the top as RTL, and the top's the lanes as RTL.
# Both RTL levels tie their scan outputs low, so the bench's check of
# scan_out holds with cells that start unknown.
POWER_OTHER_lane := $(sort $(wildcard rtl/top/*.sv))
POWER_OTHER_top  := $(sort $(wildcard rtl/lane/*.sv))

# One lane stands for the four, which share the traffic evenly.
POWER_SCOPE_lane := power_activity_tb.bench.dut.u_lane0
POWER_SCOPE_top  := power_activity_tb.bench.dut

POWER_LEFS_lane  :=
POWER_LIBS_lane  :=
POWER_RC_lane    :=
POWER_LEFS_top    = $(POWER_LANE_DIR)/views/acs_lane.lef
POWER_LIBS_top    = $(POWER_LANE_DIR)/views/acs_lane_typical.lib
POWER_RC_top     := flow/top/rc.tcl

# The lanes count at the power of the lane's own final estimate where
# it exists, and at their Liberty figure otherwise.
POWER_LANE_REPORT ?= $(POWER_LANE_DIR)/power/final/power.txt
POWER_BLOCK_lane :=
POWER_BLOCK_top   = $(shell awk '$$1 == "power_mw" { print $$2 }' $(POWER_LANE_REPORT) 2>/dev/null)

# An activity file given as POWER_SAIF is read as it is, and the
# workload run is skipped.
POWER_SAIF      ?=

# ================================================================
# Workload run and estimate
# ================================================================

# $(1) level
define power_estimate
	@$(call need_file,$(call power_stage_file,$(1),.odb),$(1)-power-estimate)
	@$(call need_file,$(call power_stage_file,$(1),.v),$(1)-power-estimate)
	@$(if $(call power_spef,$(1)),$(call need_file,$(call power_spef,$(1)),$(1)-power-estimate))
	@for file in $(POWER_LEFS_$(1)) $(POWER_LIBS_$(1)); do $(call need_file,$$file,$(1)-power-estimate); done
	@mkdir -p $(call power_out,$(1))
	@rm -f $(call power_out,$(1))/power.txt
	@echo "$(1)-power-estimate: $(call power_stage_file,$(1),.odb), window $(call power_limit,$(1),from_ns) to $(call power_limit,$(1),to_ns) ns at $(POWER_PERIOD_NS) ns"
	$(if $(POWER_SAIF),,$(call power_workload,$(1)))
	@start=$$(date +%s); \
	POWER_LEVEL=$(1) POWER_DB=$(call power_stage_file,$(1),.odb) POWER_SPEF=$(call power_spef,$(1)) \
	  POWER_SDC="$(call power_sdc,$(1))" POWER_SAIF=$(call power_saif,$(1)) POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$(1))) \
	  POWER_REPORT=$(call power_out,$(1))/power.txt POWER_UNANNOTATED_LIMIT=$(POWER_UNANNOTATED_LIMIT) \
	  CLOCK_LEAF_LIMIT=$(POWER_CLOCK_LEAF_LIMIT) CLOCK_LEAF_SLEW=$(POWER_CLOCK_LEAF_SLEW) \
	  POWER_CLOCK=$(POWER_CLOCK) CLOCK_TREE_UW_PER_PIN=$(POWER_TREE_UW_$(1)) CLOCK_WIRE_LAYER=$(POWER_CLOCK_WIRE_LAYER) \
	  MACRO_ACTIVE_MW=$(call power_limit,$(1),macro_mw.$(MACRO_NAME)) BLOCK_POWER_MW=$(POWER_BLOCK_$(1)) \
	  EXTRA_LEFS="$(POWER_LEFS_$(1))" EXTRA_LIBS="$(POWER_LIBS_$(1))" EXTRA_RC_TCL=$(POWER_RC_$(1)) \
	  $(call run_check_layout,tests/power_estimate.tcl,$(call power_out,$(1))/power.log); \
	  status=$$?; grep -h -e '^power' -e '^\[ERROR' -e '^Error' $(call power_out,$(1))/power.log; \
	  echo "$(1)-power-estimate: estimate $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

power_saif = $(if $(POWER_SAIF),$(POWER_SAIF),$(call power_out,$(1))/activity.saif)

# The stage's netlist replaces its level in the locked bench, and the
# run ends at the window's end with a line that counts its traffic.
# Routed stages list fill and decap cells, which have no pins and no
# model, so the copy that is simulated leaves out cells without pins.
# $(1) level
define power_workload
	@rm -f $(call power_out,$(1))/activity.saif
	@sed -E '/^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$/d' $(call power_stage_file,$(1),.v) > $(call power_out,$(1))/netlist.v
	@$(call file_list,$(call power_out,$(1))/bench.f,$(POWER_COMMON_RTL) $(POWER_OTHER_$(1)) $(call power_out,$(1))/netlist.v $(RAM_MODEL) $(POWER_BENCH))
	@start=$$(date +%s); \
	$(call run_activity_sim,$(call power_out,$(1))/bench.f,power_activity_tb,+test=workload +period_ns=$(POWER_PERIOD_NS) +window_from_ns=$(call power_limit,$(1),from_ns) +window_to_ns=$(call power_limit,$(1),to_ns),$(POWER_SCOPE_$(1)),$(call power_ticks,$(call power_limit,$(1),from_ns)),$(call power_out,$(1))/activity.saif,$(call power_out,$(1))/activity.log); \
	  status=$$?; grep -h -e '^power_activity' -e 'BENCH' -e 'rror' $(call power_out,$(1))/activity.log | head -5; \
	  echo "$(1)-power-estimate: workload run $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q '^power_activity: [1-9][0-9]* headers out' $(call power_out,$(1))/activity.log; then \
	    echo "$(1)-power-estimate: the workload run failed, see $(call power_out,$(1))/activity.log"; exit 1; fi
	@$(call need_file,$(call power_out,$(1))/activity.saif,$(1)-power-estimate)
endef

lane-power-estimate: $(CELL_MODEL_DIR)/models.f
	$(call power_estimate,lane)

top-power-estimate: $(CELL_MODEL_DIR)/models.f
	$(call power_estimate,top)

# ================================================================
# Bad input
# ================================================================

# The first lane's activity relabelled as the second lane's must be
# refused, since the lane's estimate reads the first lane's scope.
POWER_BAD_DIR = $(call power_out,lane)/bad

power-estimate-bad: lane-power-estimate
	@mkdir -p $(POWER_BAD_DIR)
	@sed 's/^(INSTANCE u_lane0$$/(INSTANCE u_lane1/' $(call power_out,lane)/activity.saif > $(POWER_BAD_DIR)/activity.saif
	@cmp -s $(call power_out,lane)/activity.saif $(POWER_BAD_DIR)/activity.saif \
	  && { echo "power-estimate-bad: the bad activity file could not be made"; exit 1; } || true
	@if $(MAKE) -s --no-print-directory lane-power-estimate POWER_SAIF=$(POWER_BAD_DIR)/activity.saif \
	      POWER_DIR=$(POWER_BAD_DIR) > $(POWER_BAD_DIR)/make.log 2>&1; then \
	  echo "power-estimate-bad: activity of the wrong scope passed"; exit 1; fi
	@grep -h 'FAIL' $(POWER_BAD_DIR)/make.log
	@grep -q 'FAIL the activity file has no scope' $(POWER_BAD_DIR)/make.log \
	  || { echo "power-estimate-bad: the run failed for another reason"; tail -5 $(POWER_BAD_DIR)/make.log; exit 1; }
	@echo "power-estimate-bad: activity of the wrong scope was refused"
