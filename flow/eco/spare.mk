# ------------------------------------------------------------------
# spare.mk   Spare-cell stage of one level on its routed layout
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
THREADS        ?= 4
LEVEL          ?= lane
PART           ?= b8

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include tools/flow.mk
include flow/eco/$(LEVEL).mk
include flow/parts/$(PART).mk

COMMON_RTL     := rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
START_DIR      := $(BUILD_ROOT)/$(LEVEL)/final
BUILD_DIR      := $(BUILD_ROOT)/spare/$(LEVEL)
# The top's spare-cell stage reads the lane's views and GDS after the
# lane's own spare-cell stage.
LANE_LAYOUTS   := $(BUILD_ROOT)/spare
RESULTS_DIR    := $(BUILD_DIR)/place
REPORTS_DIR    := $(BUILD_DIR)/reports
LOG_DIR        := $(BUILD_DIR)/logs
HASH_DIR       := $(BUILD_DIR)/hash
FINAL_DIR      := $(BUILD_DIR)/final
VIEW_DIR       := $(BUILD_DIR)/views
HANDOFF_SDC_DIR := $(BUILD_DIR)/sdc
FLOW_DIR       := flow
SDC_HELPER_DIR ?= /opt/signoff
STAGE_PREFIX   := $(RESULTS_DIR)/$(DESIGN_NAME)
FINAL_PREFIX   := $(FINAL_DIR)/$(DESIGN_NAME)
NETLIST        := $(BUILD_ROOT)/$(LEVEL)/synth/$(DESIGN_NAME).v
CORNERS        ?= slow fast
SPEF_CORNERS   := slow typical fast
VIEW_CORNERS   := slow typical fast
# Each corner's model is written in every mode, the functional mode
# first, and the modes' models are joined into one.
VIEW_MODES     := func shift capture bist
HANDOFF_MODES  := func shift capture bist
HANDOFF_GRADES ?= 1250 1125
GRADE          ?= 1250
GRADE_SDC      := constraints/grades/$(GRADE).sdc

export FLOW_HOME FLOW_DIR LEVEL GRADE_SDC RESULTS_DIR REPORTS_DIR FINAL_DIR NETLIST SDC_FILE SDC_HELPER_DIR \
       EXTRA_LEFS EXTRA_LIBS EXTRA_TYPICAL_LIBS EXTRA_FAST_LIBS EXTRA_RC_TCL CORNERS SPEF_CORNERS \
       SPARE_CELLS SPARE_TAP_FLOP SPARE_TIE_LOW_CELL SPARE_TIE_HIGH_CELL SPARE_TIE_HIGH_PIN \
       SPARE_TIE_HIGH_PINS SPARE_POWER_NET SPARE_GROUND_NET SPARE_AREA_PCT SPARE_TOLERANCE SPARE_CLEARANCE SPARE_VIA_HEIGHT \
       SPARE_CLOCK_LAYERS SPARE_CLOCK_CLEARANCE SPARE_TIE_LAYERS SPARE_HOLD_NETS

.PHONY: spare final gds views sdc image FORCE
.DELETE_ON_ERROR:

$(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(HASH_DIR) $(FINAL_DIR) $(VIEW_DIR) $(HANDOFF_SDC_DIR):
	mkdir -p $@

# ---- content of inputs ---------------------------------------------

# $(1) stage, $(2) inputs
define content_hash
$(HASH_DIR)/$(1).sha: $(2) FORCE | $(HASH_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PNR_INPUTS      = flow/common/platform.mk flow/$(LEVEL)/config.mk $(PART_SETTINGS) flow/common/util.tcl $(PNR_COMMANDS) $(SDC_FILE) \
                  $(EXTRA_LEFS) $(EXTRA_LIBS) $(EXTRA_TYPICAL_LIBS) $(EXTRA_FAST_LIBS) $(EXTRA_LATENCIES) $(EXTRA_RC_TCL)
SPARE_INPUTS    = $(START_DIR)/$(DESIGN_NAME).odb $(PNR_INPUTS) $(ECO_COMMANDS) flow/eco/spare.mk \
                  flow/eco/$(LEVEL).mk flow/eco/spare_cells.tcl flow/$(LEVEL)/spares.tcl

$(eval $(call content_hash,spare,$(SPARE_INPUTS)))
$(eval $(call content_hash,final,$(STAGE_PREFIX)_eco.odb $(PNR_INPUTS) flow/common/final.tcl))

# ---- spare cells --------------------------------------------------------

spare: $(STAGE_PREFIX)_eco.odb

$(STAGE_PREFIX)_eco.odb: $(HASH_DIR)/spare.sha | $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	SPARE_START=$(START_DIR)/$(DESIGN_NAME).odb \
	  $(call run_pnr,flow/eco/spare_cells.tcl,$(LOG_DIR)/spare.log)
	grep -h "^spare" $(LOG_DIR)/spare.log

# ---- final outputs ------------------------------------------------------

final: $(FINAL_PREFIX).def

$(FINAL_PREFIX).def: $(HASH_DIR)/final.sha | $(FINAL_DIR)
	$(call run_pnr,flow/common/final.tcl,$(LOG_DIR)/final.log)

gds: $(FINAL_PREFIX).gds

$(FINAL_PREFIX).gds: $(FINAL_PREFIX).def flow/common/stream_gds.py $(EXTRA_GDS) | $(LOG_DIR)
	PYTHONDONTWRITEBYTECODE=1 QT_QPA_PLATFORM=offscreen klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(abspath $<) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEFS)) $(abspath $(MACRO_LEF)) $(abspath $(EXTRA_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS))" -rd block_files="$(abspath $(EXTRA_GDS))" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(abspath $@) \
	  -r flow/common/stream_gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	grep -h "^stream" $(LOG_DIR)/gds.log

# ---- views for the level above -----------------------------------------

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)

$(VIEW_DIR)/$(DESIGN_NAME)_%.latency: $(VIEW_DIR)/$(DESIGN_NAME)_%.lib ;

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_PREFIX).def flow/common/write_views.tcl flow/common/merge_modes.py \
                                  $(foreach mode,$(VIEW_MODES),constraints/modes/$(mode).sdc) | $(LOG_DIR) $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/modes
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LEF=$(if $(filter slow,$*),1,0) \
	  VIEW_MODE_SDCS="$(foreach mode,$(VIEW_MODES),$(mode) constraints/modes/$(mode).sdc)" \
	  $(call run_pnr,flow/common/write_views.tcl,$(LOG_DIR)/views_$*.log)
	python3 flow/common/merge_modes.py $@ $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/modes/$(DESIGN_NAME)_$*_$(mode).lib)
	sed -i '1s|^/[*] generated-by: .*|/* $(notdir $@): timing model of $(DESIGN_NAME), $* corner. Generated by the views stage of the spare-cell ECO (flow/common/write_views.tcl, make $(LEVEL)-spare) from the routed layout. Do not edit. */|' $@
	$(if $(filter slow,$*),sed -i '1s|^# generated-by: .*|# $(DESIGN_NAME).lef: abstract of $(DESIGN_NAME). Generated by the views stage (flow/common/write_views.tcl, make $(LEVEL)-views) from the routed layout. Do not edit.|' $(VIEW_DIR)/$(DESIGN_NAME).lef)

# ---- resolved constraints for hand-off -----------------------------------

# One set for each grade and mode, named acs_LEVEL_GRADE_MODE.sdc.
sdc: $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(grade)_$(mode).sdc))

# $(1) grade
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(1)_%.sdc: $(FINAL_PREFIX).def constraints/grades/$(1).sdc constraints/modes/%.sdc \
                                             $(SDC_FILE) flow/common/handoff_sdc.tcl | $(LOG_DIR) $(HANDOFF_SDC_DIR)
	GRADE_SDC=constraints/grades/$(1).sdc MODE_SDC=constraints/modes/$$*.sdc HANDOFF_SDC=$$@.written \
	  $$(call run_pnr,flow/common/handoff_sdc.tcl,$(LOG_DIR)/sdc_$(1)_$$*.log)
	sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $$@.written > $$@
	rm $$@.written
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_rule,$(grade))))

# ---- picture ---------------------------------------------------------

IMAGE_WIDTH    ?= 1400

image: $(REPORTS_DIR)/$(DESIGN_NAME)_spare.png

$(REPORTS_DIR)/$(DESIGN_NAME)_spare.png: $(FINAL_PREFIX).def flow/eco/spare_image.py | $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(abspath $<) \
	  -rd lef_files="$(abspath $(CELL_LEFS) $(MACRO_LEF) $(EXTRA_LEFS))" -rd out_file=$(abspath $@) \
	  -rd width=$(IMAGE_WIDTH) -r flow/eco/spare_image.py > $(LOG_DIR)/spare.image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/spare.image.log; exit 1; }
