# ------------------------------------------------------------------
# metal.mk   Metal-only functional ECO on the spare-cell layouts
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
THREADS        ?= 4
LEVEL          ?= lane

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include tools/flow.mk
include flow/eco/$(LEVEL).mk
include flow/eco/fix.mk

COMMON_RTL     := rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
START_DIR      := build/spare/$(LEVEL)/final
BUILD_DIR      := build/metal/$(LEVEL)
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
NETLIST        := build/release_1_2/$(LEVEL)/synth/$(DESIGN_NAME).v
CORNERS        ?= slow fast
SPEF_CORNERS   := slow typical fast
VIEW_CORNERS   := slow typical fast
HANDOFF_MODES  := func shift capture bist

export FLOW_HOME FLOW_DIR LEVEL RESULTS_DIR REPORTS_DIR FINAL_DIR NETLIST SDC_FILE SDC_HELPER_DIR \
       EXTRA_LEFS EXTRA_LIBS EXTRA_TYPICAL_LIBS EXTRA_FAST_LIBS EXTRA_RC_TCL CORNERS SPEF_CORNERS \
       SPARE_CELLS SPARE_TAP_FLOP SPARE_TIE_LOW_CELL SPARE_TIE_HIGH_CELL SPARE_TIE_HIGH_PIN \
       SPARE_TIE_HIGH_PINS SPARE_POWER_NET SPARE_GROUND_NET SPARE_AREA_PCT SPARE_TOLERANCE SPARE_CLEARANCE SPARE_VIA_HEIGHT \
       SPARE_CLOCK_LAYERS SPARE_CLOCK_CLEARANCE SPARE_TIE_LAYERS \
       FIX_NET_PREFIX FIX_LANDING FIX_KIND_COST FIX_CLOCK_CLEARANCE FIX_CLOCK_LAYERS FIX_BLOCKAGE_LAYERS FIX_REGION_MARGIN FIX_STUB_LAYERS FIX_STUB_LENGTH FIX_STUB_CLEARANCE FIX_PIN_ROOM FIX_LAYERS

.PHONY: nets fix final gds views latency sdc fix-timing image FORCE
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

PNR_INPUTS      = flow/common/platform.mk flow/$(LEVEL)/config.mk flow/common/util.tcl $(PNR_COMMANDS) $(SDC_FILE) \
                  $(EXTRA_LEFS) $(EXTRA_LIBS) $(EXTRA_TYPICAL_LIBS) $(EXTRA_FAST_LIBS) $(EXTRA_LATENCIES) $(EXTRA_RC_TCL)
FIX_INPUTS      = $(START_DIR)/$(DESIGN_NAME).odb $(PNR_INPUTS) $(ECO_COMMANDS) flow/eco/metal.mk flow/eco/fix.mk \
                  flow/eco/$(LEVEL).mk flow/eco/metal_fix.tcl flow/$(LEVEL)/fix.tcl $(REPORTS_DIR)/$(DESIGN_NAME)_fix_terms.tsv \
                  build/spare/$(LEVEL)/reports/$(DESIGN_NAME)_spare_map.tsv

$(eval $(call content_hash,nets,$(START_DIR)/$(DESIGN_NAME).v flow/eco/find_nets.py flow/$(LEVEL)/fix_terms.txt))
$(eval $(call content_hash,fix,$(FIX_INPUTS)))
$(eval $(call content_hash,final,$(STAGE_PREFIX)_eco.odb $(PNR_INPUTS) flow/common/final.tcl))

# ---- nets by function -----------------------------------------------------

# The nets that carry each term of the change, found by simulation of
# the release 1.1 netlist and proved over the registers they depend on.
nets: $(REPORTS_DIR)/$(DESIGN_NAME)_fix_terms.tsv

$(REPORTS_DIR)/$(DESIGN_NAME)_fix_terms.tsv: $(HASH_DIR)/nets.sha | $(REPORTS_DIR) $(LOG_DIR)
	python3 flow/eco/find_nets.py --netlist $(START_DIR)/$(DESIGN_NAME).v --terms flow/$(LEVEL)/fix_terms.txt \
	  --hold scan_en=0 --out $@ $(SLOW_LIBS) > $(LOG_DIR)/nets.log 2>&1 || { cat $(LOG_DIR)/nets.log; exit 1; }
	grep -h "^find_nets" $(LOG_DIR)/nets.log

# ---- change on spare cells ------------------------------------------------

fix: $(STAGE_PREFIX)_eco.odb

$(STAGE_PREFIX)_eco.odb: $(HASH_DIR)/fix.sha | $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	FIX_START=$(START_DIR)/$(DESIGN_NAME).odb FIX_NETS=$(REPORTS_DIR)/$(DESIGN_NAME)_fix_terms.tsv \
	  FIX_SPARE_MAP=build/spare/$(LEVEL)/reports/$(DESIGN_NAME)_spare_map.tsv \
	  $(call run_pnr,flow/eco/metal_fix.tcl,$(LOG_DIR)/fix.log)
	grep -h "^fix" $(LOG_DIR)/fix.log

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

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_PREFIX).def flow/common/write_views.tcl | $(LOG_DIR) $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LEF=$(if $(filter slow,$*),1,0) \
	  $(call run_pnr,flow/common/write_views.tcl,$(LOG_DIR)/views_$*.log)
	sed -i '1s|^/[*] generated-by: .*|/* $(notdir $@): timing model of $(DESIGN_NAME), $* corner. Generated by the views stage of the metal ECO of release 1.2 (flow/common/write_views.tcl, make $(LEVEL)-metal) from the routed layout. Do not edit. */|' $@
	$(if $(filter slow,$*),sed -i '1s|^# generated-by: .*|# $(DESIGN_NAME).lef: abstract of $(DESIGN_NAME). Generated by the views stage (flow/common/write_views.tcl, make $(LEVEL)-views) from the routed layout. Do not edit.|' $(VIEW_DIR)/$(DESIGN_NAME).lef)

# The lane's clock arrival is compared with release 1.1's at every
# corner, and must equal the committed latency files, which sign-off's
# rebuilt check holds as well.
LATENCY_REFERENCE ?= build/spare/$(LEVEL)/views
LATENCY_COMMITTED ?= views/$(DESIGN_NAME)

latency: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) | $(REPORTS_DIR)
	@printf 'corner\trelease_1_1\tthis_layout\tcommitted\n' > $(REPORTS_DIR)/$(DESIGN_NAME)_latency.tsv
	@for corner in $(VIEW_CORNERS); do \
	  printf '%s\t%s\t%s\t%s\n' $$corner "$$(cat $(LATENCY_REFERENCE)/$(DESIGN_NAME)_$$corner.latency)" \
	    "$$(cat $(VIEW_DIR)/$(DESIGN_NAME)_$$corner.latency)" "$$(cat $(LATENCY_COMMITTED)/$(DESIGN_NAME)_$$corner.latency)" \
	    >> $(REPORTS_DIR)/$(DESIGN_NAME)_latency.tsv; \
	  if cmp -s $(VIEW_DIR)/$(DESIGN_NAME)_$$corner.latency $(LATENCY_REFERENCE)/$(DESIGN_NAME)_$$corner.latency; then \
	    echo "latency: $$corner equal to release 1.1"; \
	  else \
	    echo "latency: $$corner differs from release 1.1"; \
	  fi; \
	done
	@cat $(REPORTS_DIR)/$(DESIGN_NAME)_latency.tsv
	@for corner in $(VIEW_CORNERS); do \
	  cmp -s $(VIEW_DIR)/$(DESIGN_NAME)_$$corner.latency $(LATENCY_COMMITTED)/$(DESIGN_NAME)_$$corner.latency \
	    || { echo "latency: $$corner differs from $(LATENCY_COMMITTED)"; exit 1; }; \
	done

# ---- timing through the changed nets --------------------------------------

fix-timing: $(REPORTS_DIR)/$(DESIGN_NAME)_fix_timing_slow.tsv $(REPORTS_DIR)/$(DESIGN_NAME)_fix_timing_fast.tsv

$(REPORTS_DIR)/$(DESIGN_NAME)_fix_timing_%.tsv: $(FINAL_PREFIX).def $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func.sdc \
                                                 flow/eco/fix_timing.tcl | $(LOG_DIR)
	TIMING_CORNER=$* TIMING_SDC=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func.sdc TIMING_REPORT=$@ \
	  FIX_NETS_REPORT=$(REPORTS_DIR)/$(DESIGN_NAME)_fix_nets.tsv \
	  $(call run_pnr,flow/eco/fix_timing.tcl,$(LOG_DIR)/fix_timing_$*.log)
	grep -h "^fix_timing" $(LOG_DIR)/fix_timing_$*.log

# ---- resolved constraints for hand-off -----------------------------------

sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_%.sdc: $(FINAL_PREFIX).def constraints/modes/%.sdc $(SDC_FILE) \
                                          flow/common/handoff_sdc.tcl | $(LOG_DIR) $(HANDOFF_SDC_DIR)
	MODE_SDC=constraints/modes/$*.sdc HANDOFF_SDC=$@.written \
	  $(call run_pnr,flow/common/handoff_sdc.tcl,$(LOG_DIR)/sdc_$*.log)
	sed -E 's/^(set_driving_cell) -library [^ ]+/\1/' $@.written > $@
	rm $@.written

# ---- picture ---------------------------------------------------------

IMAGE_WIDTH    ?= 1400

image: $(REPORTS_DIR)/$(DESIGN_NAME)_fix.png

$(REPORTS_DIR)/$(DESIGN_NAME)_fix.png: $(FINAL_PREFIX).def flow/eco/spare_image.py $(REPORTS_DIR)/$(DESIGN_NAME)_fix_gates.tsv | $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(abspath $<) \
	  -rd lef_files="$(abspath $(CELL_LEFS) $(MACRO_LEF) $(EXTRA_LEFS))" -rd out_file=$(abspath $@) \
	  -rd width=$(IMAGE_WIDTH) -rd used=$(abspath $(REPORTS_DIR)/$(DESIGN_NAME)_fix_gates.tsv) -r flow/eco/spare_image.py > $(LOG_DIR)/fix.image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/fix.image.log; exit 1; }
