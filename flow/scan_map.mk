# ------------------------------------------------------------------
# scan_map.mk   Scan-cell map of the top and its check
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

ifndef PLATFORM_DIR
include flow/common/platform.mk
endif

.PHONY: scan-map scan-map-check scan-map-bad scan-chain-table scan-diagnose scan-diagnose-bad

# ---- inputs at the latest stage ---------------------------------------

# A level is read at its final layout once that exists, and otherwise
# at the last placement stage written. The final layouts are release
# 1.2's under LAYOUT_ROOT. Chains exist from global placement on,
# and the ECO leaves them as they are. The part's build folder comes
# from the own checks (build/b12 for PART=b12).
SCAN_MAP_STAGE_ORDER := eco route cts place global
SCAN_MAP_BUILD       ?= $(or $(PART_BUILD),build)
LAYOUT_ROOT          ?= $(SCAN_MAP_BUILD)/spare

scan_map_stage = $(if $(wildcard $(LAYOUT_ROOT)/$(1)/final/acs_$(1).def),final,$(firstword \
                 $(foreach stage,$(SCAN_MAP_STAGE_ORDER),$(if $(wildcard $(SCAN_MAP_BUILD)/$(1)/place/acs_$(1)_$(stage).def),$(stage))) global))
scan_map_file   = $(if $(filter final,$(2)),$(LAYOUT_ROOT)/$(1)/final/acs_$(1)$(3),$(SCAN_MAP_BUILD)/$(1)/place/acs_$(1)_$(2)$(3))

SCAN_MAP_TOP_STAGE    ?= $(call scan_map_stage,top)
SCAN_MAP_LANE_STAGE   ?= $(call scan_map_stage,lane)
SCAN_MAP_TOP_NETLIST  ?= $(call scan_map_file,top,$(SCAN_MAP_TOP_STAGE),.v)
SCAN_MAP_TOP_DEF      ?= $(call scan_map_file,top,$(SCAN_MAP_TOP_STAGE),.def)
SCAN_MAP_LANE_NETLIST ?= $(call scan_map_file,lane,$(SCAN_MAP_LANE_STAGE),.v)
SCAN_MAP_LANE_DEF     ?= $(call scan_map_file,lane,$(SCAN_MAP_LANE_STAGE),.def)
SCAN_MAP_LANE_LEF     ?= $(LAYOUT_ROOT)/lane/views/acs_lane.lef
SCAN_MAP_TOP_CHAINS   ?= $(SCAN_MAP_BUILD)/top/reports/scan_chains.txt
SCAN_MAP_LANE_CHAINS  ?= $(SCAN_MAP_BUILD)/lane/reports/scan_chains.txt
SCAN_MAP_CONE_LIMIT   ?= 64

SCAN_MAP_DIR          := $(if $(BENCH_PART),build/scan_map/$(BENCH_PART),build/scan_map)
SCAN_MAP              ?= $(SCAN_MAP_DIR)/acs_top_scan_map.tsv
SCAN_MAP_UNSCANNED    ?= $(SCAN_MAP_DIR)/acs_top_unscanned.tsv

SCAN_MAP_TOOL          = python3 flow/common/scan_map.py
SCAN_MAP_DESIGN        = --top-netlist $(SCAN_MAP_TOP_NETLIST) --lane-netlist $(SCAN_MAP_LANE_NETLIST) \
                         $(foreach lef,$(CELL_LEFS) $(MACRO_LEF) $(SCAN_MAP_LANE_LEF),--lef $(lef))
SCAN_MAP_CHECK_ARGS    = $(SCAN_MAP_DESIGN) --top-chains $(SCAN_MAP_TOP_CHAINS) --lane-chains $(SCAN_MAP_LANE_CHAINS)

# ---- map --------------------------------------------------------------

scan-map:
	@for file in $(SCAN_MAP_TOP_NETLIST) $(SCAN_MAP_TOP_DEF) $(SCAN_MAP_LANE_NETLIST) $(SCAN_MAP_LANE_DEF) \
	  $(SCAN_MAP_LANE_LEF) $(SCAN_MAP_TOP_CHAINS) $(SCAN_MAP_LANE_CHAINS); do \
	  test -f $$file || { echo "scan-map: $$file is missing"; exit 1; }; done
	mkdir -p $(SCAN_MAP_DIR)
	@echo "scan-map: top at $(SCAN_MAP_TOP_STAGE), lane at $(SCAN_MAP_LANE_STAGE)"
	$(SCAN_MAP_TOOL) write $(SCAN_MAP_DESIGN) --top-def $(SCAN_MAP_TOP_DEF) --lane-def $(SCAN_MAP_LANE_DEF) \
	  --cone-limit $(SCAN_MAP_CONE_LIMIT) --map $(SCAN_MAP) --unscanned $(SCAN_MAP_UNSCANNED)
	$(SCAN_MAP_TOOL) check $(SCAN_MAP_CHECK_ARGS) --map $(SCAN_MAP) --unscanned $(SCAN_MAP_UNSCANNED)

scan-map-check:
	@test -f $(SCAN_MAP) || { echo "scan-map-check: no map at $(SCAN_MAP)"; exit 1; }
	$(SCAN_MAP_TOOL) check $(SCAN_MAP_CHECK_ARGS) --map $(SCAN_MAP) --unscanned $(SCAN_MAP_UNSCANNED)

# ---- check on a broken map --------------------------------------------

# The rows named in the case file are dropped, repeated or inverted in
# a copy of the map. The check must fail, and must name a missing
# position, a repeated position and a wrong parity.
SCAN_MAP_ERRORS := tests/cases/scan_map_errors.txt
SCAN_MAP_BAD    := $(SCAN_MAP_DIR)/bad_scan_map.tsv

scan-map-bad: scan-map
	awk -F '\t' -v OFS='\t' \
	  'FNR == NR { if ($$0 !~ /^#/ && NF) { split($$0, word, " "); change[word[1] ":" word[2]] = word[3] }; next } \
	   /^#/ || $$1 == "chain" { print; next } \
	   { key = $$1 ":" $$2 } \
	   change[key] == "drop" { next } \
	   change[key] == "flip" { $$3 = 1 - $$3 } \
	   change[key] == "repeat" { print } \
	   { print }' $(SCAN_MAP_ERRORS) $(SCAN_MAP) > $(SCAN_MAP_BAD)
	@if $(SCAN_MAP_TOOL) check $(SCAN_MAP_CHECK_ARGS) --map $(SCAN_MAP_BAD) --unscanned $(SCAN_MAP_UNSCANNED) \
	  > $(SCAN_MAP_DIR)/bad_check.log 2>&1; then \
	  cat $(SCAN_MAP_DIR)/bad_check.log; echo "scan-map-bad: the broken map passed"; exit 1; fi
	@cat $(SCAN_MAP_DIR)/bad_check.log
	@for message in "lacks positions" "appears twice" "parity"; do \
	  grep -q "$$message" $(SCAN_MAP_DIR)/bad_check.log || { echo "scan-map-bad: no report of $$message"; exit 1; }; done
	@echo "scan-map-bad: every error of the case file was detected"

# ---- chain table for the tester ---------------------------------------

SCAN_CHAIN_TABLE ?= $(SCAN_MAP_DIR)/acs_top_scan_chains.tsv

scan-chain-table:
	@for file in $(SCAN_MAP) $(SCAN_MAP_UNSCANNED); do \
	  test -f $$file || { echo "scan-chain-table: $$file is missing, run make scan-map first"; exit 1; }; done
	$(SCAN_MAP_TOOL) chains --map $(SCAN_MAP) --unscanned $(SCAN_MAP_UNSCANNED) --table $(SCAN_CHAIN_TABLE)

# ---- diagnosis of tester failures -------------------------------------

# FAILS holds one K:C word per failing bit, K the scan_out bit and C
# the unload shift cycle.
FAILS ?=

scan-diagnose:
	@test -n "$(FAILS)" || { echo "scan-diagnose: give the failures as FAILS=\"K:C K:C\""; exit 1; }
	@for file in $(SCAN_MAP) $(SCAN_MAP_UNSCANNED); do \
	  test -f $$file || { echo "scan-diagnose: $$file is missing, run make scan-map first"; exit 1; }; done
	$(SCAN_MAP_TOOL) diagnose --map $(SCAN_MAP) --unscanned $(SCAN_MAP_UNSCANNED) $(addprefix --fail ,$(FAILS))

# Each line of the case file is one call with failures that the map
# cannot hold. Every call must fail and name the missing scan cell.
SCAN_DIAGNOSE_BAD := tests/cases/scan_diagnose_bad.txt
SCAN_DIAGNOSE_LOG := $(SCAN_MAP_DIR)/bad_diagnose.log

scan-diagnose-bad:
	@test -f $(SCAN_MAP) || { echo "scan-diagnose-bad: $(SCAN_MAP) is missing, run make scan-map first"; exit 1; }
	@test -n "$$(sed -e 's/#.*//' -e '/^ *$$/d' $(SCAN_DIAGNOSE_BAD))" || \
	  { echo "scan-diagnose-bad: $(SCAN_DIAGNOSE_BAD) holds no case"; exit 1; }
	@sed -e 's/#.*//' -e '/^ *$$/d' $(SCAN_DIAGNOSE_BAD) | while read failures; do \
	  if $(SCAN_MAP_TOOL) diagnose --map $(SCAN_MAP) $$(printf -- '--fail %s ' $$failures) \
	    > $(SCAN_DIAGNOSE_LOG) 2>&1; then \
	    cat $(SCAN_DIAGNOSE_LOG); echo "scan-diagnose-bad: $$failures was accepted"; exit 1; fi; \
	  grep -q "no scan cell at" $(SCAN_DIAGNOSE_LOG) || \
	    { cat $(SCAN_DIAGNOSE_LOG); echo "scan-diagnose-bad: $$failures was refused without naming the cell"; exit 1; }; \
	  echo "$$failures: $$(cat $(SCAN_DIAGNOSE_LOG))"; done
	@echo "scan-diagnose-bad: every failure of the case file was refused"
