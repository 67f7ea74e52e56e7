# ------------------------------------------------------------------
# level.mk   Stage rules shared by the lane and the top
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
THREADS        ?= 4
LEVEL          ?= lane
# The layouts close the 1.25 GHz grade. Timing and hand-off constraints
# are written for the grade named here.
GRADE          ?= 1250
GRADE_SDC      := constraints/grades/$(GRADE).sdc
PART           ?= b8

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include flow/parts/$(PART).mk
include tools/flow.mk

COMMON_RTL     := rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BUILD_DIR      := $(BUILD_ROOT)/$(LEVEL)
# The top's stages read the lane's views and GDS from the lane's own
# stages of the same part.
LANE_LAYOUTS   := $(BUILD_ROOT)
SYNTH_DIR      := $(BUILD_DIR)/synth
RESULTS_DIR    := $(BUILD_DIR)/place
REPORTS_DIR    := $(BUILD_DIR)/reports
LOG_DIR        := $(BUILD_DIR)/logs
HASH_DIR       := $(BUILD_DIR)/hash
NETLIST        := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_DIR       := flow
EQUIV_BUDGET   ?= 900
SDC_HELPER_DIR ?= /opt/signoff
STAGE_PREFIX   := $(RESULTS_DIR)/$(DESIGN_NAME)

FINAL_DIR      := $(BUILD_DIR)/final
CORNERS        ?= slow fast
SPEF_CORNERS   := slow typical fast

export FLOW_HOME FLOW_DIR LEVEL GRADE_SDC RESULTS_DIR REPORTS_DIR FINAL_DIR NETLIST SDC_FILE SDC_HELPER_DIR \
       EXTRA_LEFS EXTRA_LIBS EXTRA_TYPICAL_LIBS EXTRA_FAST_LIBS EXTRA_RC_TCL CORNERS SPEF_CORNERS

.PHONY: synth floorplan scan global place cts route eco final gds image timing check selftest views sdc equiv abstract FORCE
.DELETE_ON_ERROR:

$(BUILD_DIR) $(SYNTH_DIR) $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(HASH_DIR) $(FINAL_DIR):
	mkdir -p $@

# ---- content of inputs ---------------------------------------------

# A stage runs again only when the bytes of one of its inputs change.
# $(1) stage, $(2) inputs
define content_hash
$(HASH_DIR)/$(1).sha: $(2) FORCE | $(HASH_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LEVEL_SETTINGS := flow/common/platform.mk flow/$(LEVEL)/config.mk $(PART_SETTINGS)
PNR_INPUTS      = $(LEVEL_SETTINGS) flow/common/util.tcl $(PNR_COMMANDS) $(SDC_FILE) $(EXTRA_LEFS) $(EXTRA_LIBS) \
                  $(EXTRA_TYPICAL_LIBS) $(EXTRA_FAST_LIBS) $(EXTRA_LATENCIES) $(EXTRA_RC_TCL)

$(eval $(call content_hash,synth,$(SYNTH_SOURCES) $(SDC_FILE) tools/synth.tcl $(LEVEL_SETTINGS)))
$(eval $(call content_hash,floorplan,$(NETLIST) $(PNR_INPUTS) $(PIN_REFERENCE_LEF) flow/common/floorplan.tcl $(wildcard flow/$(LEVEL)/sizes.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/pin_rules.tcl flow/$(LEVEL)/pdn.tcl)))
$(eval $(call content_hash,scan,$(STAGE_PREFIX)_floorplan.odb $(PNR_INPUTS) flow/common/scan_swap.tcl))
$(eval $(call content_hash,global,$(STAGE_PREFIX)_scan.odb $(PNR_INPUTS) flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/$(LEVEL)/scan_ports.tcl))
$(eval $(call content_hash,place,$(STAGE_PREFIX)_global.odb $(PNR_INPUTS) flow/common/detail_place.tcl))
$(eval $(call content_hash,cts,$(STAGE_PREFIX)_place.odb $(PNR_INPUTS) flow/common/clock.tcl))
$(eval $(call content_hash,route,$(STAGE_PREFIX)_cts.odb $(PNR_INPUTS) flow/common/route.tcl))
$(eval $(call content_hash,eco,$(STAGE_PREFIX)_route.odb $(PNR_INPUTS) flow/common/eco.tcl))
$(eval $(call content_hash,final,$(STAGE_PREFIX)_eco.odb $(PNR_INPUTS) flow/common/final.tcl))

# ---- synthesis ------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(HASH_DIR)/synth.sha | $(SYNTH_DIR) $(LOG_DIR)
	$(call run_synth,$(SYNTH_DIR),$(LOG_DIR)/synth.log)
	@cat $(SYNTH_DIR)/synth_counts.txt

# ---- floorplan and scan swap --------------------------------------------

floorplan: $(STAGE_PREFIX)_floorplan.odb

$(STAGE_PREFIX)_floorplan.odb: $(HASH_DIR)/floorplan.sha | $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(call run_pnr,flow/common/floorplan.tcl,$(LOG_DIR)/floorplan.log)

scan: $(STAGE_PREFIX)_scan.odb

$(STAGE_PREFIX)_scan.odb: $(HASH_DIR)/scan.sha
	$(call run_pnr,flow/common/scan_swap.tcl,$(LOG_DIR)/scan.log)

# ---- placement ----------------------------------------------------------------

global: $(STAGE_PREFIX)_global.odb

$(STAGE_PREFIX)_global.odb: $(HASH_DIR)/global.sha
	$(call run_pnr,flow/common/global_place.tcl,$(LOG_DIR)/global.log)

place: $(STAGE_PREFIX)_place.odb

$(STAGE_PREFIX)_place.odb: $(HASH_DIR)/place.sha
	$(call run_pnr,flow/common/detail_place.tcl,$(LOG_DIR)/place.log)

# ---- clock tree and routing ---------------------------------------

cts: $(STAGE_PREFIX)_cts.odb

$(STAGE_PREFIX)_cts.odb: $(HASH_DIR)/cts.sha
	$(call run_pnr,flow/common/clock.tcl,$(LOG_DIR)/cts.log)

route: $(STAGE_PREFIX)_route.odb

$(STAGE_PREFIX)_route.odb: $(HASH_DIR)/route.sha
	$(call run_pnr,flow/common/route.tcl,$(LOG_DIR)/route.log)

eco: $(STAGE_PREFIX)_eco.odb

$(STAGE_PREFIX)_eco.odb: $(HASH_DIR)/eco.sha
	$(call run_pnr,flow/common/eco.tcl,$(LOG_DIR)/eco.log)

# ---- final outputs ------------------------------------------------------

FINAL_PREFIX   := $(FINAL_DIR)/$(DESIGN_NAME)

final: $(FINAL_PREFIX).def

$(FINAL_PREFIX).def: $(HASH_DIR)/final.sha | $(FINAL_DIR)
	$(call run_pnr,flow/common/final.tcl,$(LOG_DIR)/final.log)

gds: $(FINAL_PREFIX).gds

# Cells are kept as instances of the kit's layouts, and the SRAM,
# which the kit ships without a layout, stays an empty abstract.
# Hardened blocks come in from their own GDS.
$(FINAL_PREFIX).gds: $(FINAL_PREFIX).def flow/common/stream_gds.py $(EXTRA_GDS) | $(LOG_DIR)
	PYTHONDONTWRITEBYTECODE=1 QT_QPA_PLATFORM=offscreen klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(abspath $<) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEFS)) $(abspath $(MACRO_LEF)) $(abspath $(EXTRA_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS))" -rd block_files="$(abspath $(EXTRA_GDS))" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(abspath $@) \
	  -r flow/common/stream_gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	grep -h "^stream" $(LOG_DIR)/gds.log

# ---- views for the level above -----------------------------------------

VIEW_DIR       := $(BUILD_DIR)/views
VIEW_CORNERS   := slow typical fast
# Each corner's model is written in every mode, the functional mode
# first, and the modes' models are joined into one.
VIEW_MODES     := func shift capture bist

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)

# Each corner's session writes its Liberty and the registers' mean
# clock latency beside it.
$(VIEW_DIR)/$(DESIGN_NAME)_%.latency: $(VIEW_DIR)/$(DESIGN_NAME)_%.lib ;

# The writer's first line is replaced by the project's own, which names
# the stage that wrote the file, so that the committed copies in views/
# say how they were made.
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_PREFIX).def flow/common/write_views.tcl flow/common/merge_modes.py \
                                  $(foreach mode,$(VIEW_MODES),constraints/modes/$(mode).sdc) | $(LOG_DIR)
	mkdir -p $(VIEW_DIR)/modes
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LEF=$(if $(filter slow,$*),1,0) \
	  VIEW_MODE_SDCS="$(foreach mode,$(VIEW_MODES),$(mode) constraints/modes/$(mode).sdc)" \
	  $(call run_pnr,flow/common/write_views.tcl,$(LOG_DIR)/views_$*.log)
	python3 flow/common/merge_modes.py $@ $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/modes/$(DESIGN_NAME)_$*_$(mode).lib)
	sed -i '1s|^/[*] generated-by: .*|/* $(notdir $@): timing model of $(DESIGN_NAME), $* corner. Generated by the views stage (flow/common/write_views.tcl, make $(LEVEL)-views) from the routed layout. Do not edit. */|' $@
	$(if $(filter slow,$*),sed -i '1s|^# generated-by: .*|# $(DESIGN_NAME).lef: abstract of $(DESIGN_NAME). Generated by the views stage (flow/common/write_views.tcl, make $(LEVEL)-views) from the routed layout. Do not edit.|' $(VIEW_DIR)/$(DESIGN_NAME).lef)

# ---- floorplan abstract ----------------------------------------------------

FLOORPLAN_LEF  := $(REPORTS_DIR)/$(DESIGN_NAME)_floorplan.lef

abstract: $(FLOORPLAN_LEF)

$(FLOORPLAN_LEF): $(STAGE_PREFIX)_floorplan.odb flow/common/floorplan_abstract.tcl | $(LOG_DIR)
	ABSTRACT_LEF=$@ $(call run_pnr,flow/common/floorplan_abstract.tcl,$(LOG_DIR)/floorplan_abstract.log)

# ---- resolved constraints for hand-off -----------------------------------

HANDOFF_MODES  := func shift capture bist
HANDOFF_SDC_DIR := $(BUILD_DIR)/sdc

sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(mode).sdc)

# The driving cell is named without its library, which the writer
# gives as the slow one, so that the file reads at every corner.
$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_PREFIX).def constraints/modes/%.sdc $(SDC_FILE) \
                                          flow/common/handoff_sdc.tcl | $(LOG_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	MODE_SDC=constraints/modes/$*.sdc HANDOFF_SDC=$@.written \
	  $(call run_pnr,flow/common/handoff_sdc.tcl,$(LOG_DIR)/sdc_$*.log)
	sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $@.written > $@
	rm $@.written

# ---- pictures -------------------------------------------------------------

IMAGE_STAGE    ?= place
IMAGE_WIDTH    ?= 1400

image: $(REPORTS_DIR)/$(DESIGN_NAME)_$(IMAGE_STAGE).png

$(REPORTS_DIR)/%.png: $(RESULTS_DIR)/%.odb flow/common/image.tcl | $(LOG_DIR)
	IMAGE_DEF=$(abspath $(RESULTS_DIR)/$*.def) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit flow/common/image.tcl > $(LOG_DIR)/$*.image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$*.image.log; exit 1; }

$(REPORTS_DIR)/$(DESIGN_NAME)_final.png: $(FINAL_PREFIX).def flow/common/image.tcl | $(LOG_DIR)
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -exit flow/common/image.tcl > $(LOG_DIR)/final.image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/final.image.log; exit 1; }

# ---- timing by mode ------------------------------------------------------

MODES          ?= func capture shift bist
TIMING_STAGE   ?= place

timing: $(STAGE_PREFIX)_$(TIMING_STAGE).odb
	for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=constraints/modes/$$mode.sdc TIMING_STAGE=$(TIMING_STAGE) \
	    $(PNR_TOOL) -threads $(THREADS) -exit flow/common/mode_timing.tcl > $(LOG_DIR)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	  grep -h "wns" $(LOG_DIR)/timing_$$mode.log; \
	done

# ---- checks ---------------------------------------------------------------

CHECK_STAGE    ?= place

check: export CHECK_DEF         = $(STAGE_PREFIX)_$(CHECK_STAGE).def
check: export CHECK_CHAINS      = $(REPORTS_DIR)/scan_chains.txt
check: export CHECK_SIZES       = $(REPORTS_DIR)/sizes.txt
check: export CHECK_LANE_CHAINS = $(BUILD_ROOT)/lane/reports/scan_chains.txt
check: $(STAGE_PREFIX)_$(CHECK_STAGE).odb
	$(call run_pnr,tests/check_floorplan.tcl,$(LOG_DIR)/check_$(CHECK_STAGE).log)
	@grep -h "^check" $(LOG_DIR)/check_$(CHECK_STAGE).log

# A layout that breaks every rule must fail the check.
selftest: export CHECK_DEF    = tests/cases/bad_lane.def
selftest: export CHECK_CHAINS = tests/cases/bad_lane_chains.txt
selftest: export CHECK_SIZES  = tests/cases/bad_lane_sizes.txt
selftest: | $(LOG_DIR)
	$(call run_pnr_failing,tests/check_floorplan.tcl,$(LOG_DIR)/check_selftest.log)

EQUIV_STAGE    ?= place

equiv: $(STAGE_PREFIX)_$(EQUIV_STAGE).odb $(NETLIST)
	EQUIV_ODB=$(STAGE_PREFIX)_$(EQUIV_STAGE).odb EQUIV_NETLIST=$(STAGE_PREFIX)_$(EQUIV_STAGE).equiv.v \
	  $(call run_pnr,flow/common/equiv_netlist.tcl,$(LOG_DIR)/$(EQUIV_STAGE).equiv_netlist.log)
	$(call run_equiv,$(BUILD_DIR)/equiv,$(STAGE_PREFIX)_$(EQUIV_STAGE).equiv.v,$(LOG_DIR)/$(EQUIV_STAGE).equiv.log)
