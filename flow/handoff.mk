# ------------------------------------------------------------------
# handoff.mk   Hand-off views of both levels
# ------------------------------------------------------------------

# The twelve-bank part hands off its own views, at 1.25 GHz alone, into
# folders of its own.
ifeq ($(PART),b12)
HANDOFF_DIR     := build/handoff/b12
HANDOFF_GRADES  := 1250
COMMITTED_VIEWS := views/b12
else
HANDOFF_DIR     := build/handoff
HANDOFF_GRADES  := 1250 1125
COMMITTED_VIEWS := views
endif
LAYOUT_ROOT     ?= build/spare
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift capture bist

.PHONY: handoff handoff-copy views-update

# ---- views of one level -----------------------------------------------

# The views are those of the layouts after the spare-cell stage, with
# resolved constraints of each grade and mode.
# $(1) level, $(2) design
define level_sources
$(LAYOUT_ROOT)/$(1)/final/$(2).gds \
$(LAYOUT_ROOT)/$(1)/views/$(2).lef \
$(LAYOUT_ROOT)/$(1)/final/$(2).v \
$(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_ROOT)/$(1)/views/$(2)_$(corner).lib \
  $(LAYOUT_ROOT)/$(1)/views/$(2)_$(corner).latency $(LAYOUT_ROOT)/$(1)/final/$(2)_$(corner).spef) \
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(LAYOUT_ROOT)/$(1)/sdc/$(2)_$(grade)_$(mode).sdc))
endef

# Spare cells of both levels, one row each, with the lane's in the
# lane's own coordinates.
SPARE_MAPS := $(LAYOUT_ROOT)/lane/reports/acs_lane_spare_map.tsv $(LAYOUT_ROOT)/top/reports/acs_top_spare_map.tsv
SPARE_VIEW := $(HANDOFF_DIR)/acs_top_spare_cells.tsv

TEST_SOURCES := $(SCAN_MAP_DIR)/acs_top_scan_map.tsv $(SCAN_MAP_DIR)/acs_top_unscanned.tsv \
                $(SCAN_MAP_DIR)/acs_top_scan_chains.tsv $(TAP_TABLE)
TEST_VIEWS   := $(HANDOFF_DIR)/test/acs_top_scan_map.tsv $(HANDOFF_DIR)/test/acs_top_unscanned.tsv \
                $(HANDOFF_DIR)/test/acs_top_scan_chains.tsv $(HANDOFF_DIR)/test/acs_top_tap_instructions.tsv

# ---- every view ---------------------------------------------------------

# Each level is built to its views and resolved constraints. The test
# files, the model comparison and the read of each constraint file on
# its own then come from the same layouts. Every step runs even when an
# earlier one failed, and the target fails if any did.
handoff: top-spare
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	status=0; \
	for step in scan-map scan-chain-table tap-table model-timing handoff-sdc-read handoff-copy; do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff: $$step failed"; status=1; }; \
	done; \
	test $$status -eq 0 && tclsh flow/common/handoff_manifest.tcl $(HANDOFF_DIR) $(LAYOUT_ROOT) \
	  && echo "handoff: every view is in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.tsv"

handoff-copy:
	@for file in $(call level_sources,lane,acs_lane) $(call level_sources,top,acs_top) $(TEST_SOURCES) \
	  $(MODEL_REPORT) $(SPARE_MAPS); do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	mkdir -p $(HANDOFF_DIR)/acs_lane $(HANDOFF_DIR)/acs_top $(HANDOFF_DIR)/test
	cp $(call level_sources,lane,acs_lane) $(HANDOFF_DIR)/acs_lane/
	cp $(call level_sources,top,acs_top) $(HANDOFF_DIR)/acs_top/
	cp $(SCAN_MAP_DIR)/acs_top_scan_map.tsv $(SCAN_MAP_DIR)/acs_top_unscanned.tsv \
	   $(SCAN_MAP_DIR)/acs_top_scan_chains.tsv $(HANDOFF_DIR)/test/
	cp $(TAP_TABLE) $(HANDOFF_DIR)/test/acs_top_tap_instructions.tsv
	cp $(MODEL_REPORT) $(HANDOFF_DIR)/
	{ echo "# spare cells of acs_top and acs_lane; a lane's rows hold in each lane, in the lane's coordinates"; \
	  head -1 $(word 1,$(SPARE_MAPS)); tail -q -n +2 $(SPARE_MAPS); } > $(SPARE_VIEW)

# ---- committed abstracts and timing models --------------------------------

# The copies in views/ are renewed from the built views after a layout
# changes, and sign-off's rebuilt check holds them to the layouts.
views-update: top-spare
	mkdir -p $(COMMITTED_VIEWS)/acs_lane $(COMMITTED_VIEWS)/acs_top
	cp $(LAYOUT_ROOT)/lane/views/acs_lane.lef $(LAYOUT_ROOT)/lane/views/acs_lane_*.lib \
	   $(LAYOUT_ROOT)/lane/views/acs_lane_*.latency $(COMMITTED_VIEWS)/acs_lane/
	cp $(LAYOUT_ROOT)/top/views/acs_top.lef $(LAYOUT_ROOT)/top/views/acs_top_*.lib \
	   $(LAYOUT_ROOT)/top/views/acs_top_*.latency $(COMMITTED_VIEWS)/acs_top/
