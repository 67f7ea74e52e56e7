# ------------------------------------------------------------------
# own.mk   Scan, BIST, four-state, assertion, layout and timing checks
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

include flow/common/platform.mk
include tools/checks.mk

# ================================================================
# Part under check
# ================================================================

# PART=b12 checks the twelve-bank part, built under build/b12 from the
# RTL with ACS_NUM_BANKS=12. The eight-bank part keeps the paths and
# outputs of release 2.1.
PART ?= b8

ifeq ($(PART),b8)
PART_BUILD   := build
PART_DEFINES :=
BENCH_PART   :=
OWN_DIR      ?= build/own
else ifeq ($(PART),b12)
PART_BUILD   := build/b12
PART_DEFINES := ACS_NUM_BANKS=12
BENCH_PART   := b12
OWN_DIR      ?= build/own/b12
export ACS_NUM_BANKS := 12
else
$(error PART is b8 or b12, not $(PART))
endif

.PHONY: own-checks own-selftest scan-shift scan-shift-lane fourstate fourstate-netlist bist \
        layout-figures flat-timing scan-shift-bad fourstate-bad bist-bad layout-figures-bad \
        flat-timing-bad flat-skew-bad lane-assertions-bad model-timing model-timing-bad \
        handoff-sdc-read handoff-sdc-read-bad maint-spacing maint-spacing-bad

# The twelve-bank part has its own outline, so release 1.2's abstract
# does not apply to it. The decoder is proved against release 1.2's
# eight-bank decoder, and the slot spacing proof covers every input
# sequence of group_ctrl, which has no bank count, so both run with the
# eight-bank part only.
ifeq ($(PART),b8)
OWN_CHECKS    := scan-shift fourstate fourstate-netlist bist tap-table layout-figures flat-timing abstract-check \
                 decoder-equiv maint-spacing
OWN_SELFTESTS := scan-shift-bad fourstate-bad bist-bad layout-figures-bad flat-timing-bad flat-skew-bad \
                 lane-assertions-bad model-timing-bad tap-table-bad scan-diagnose-bad handoff-sdc-read-bad \
                 abstract-check-bad decoder-equiv-bad power-estimate-bad maint-spacing-bad
else
OWN_CHECKS    := scan-shift fourstate fourstate-netlist bist tap-table layout-figures flat-timing
OWN_SELFTESTS := scan-shift-bad fourstate-bad bist-bad layout-figures-bad flat-timing-bad flat-skew-bad \
                 tap-table-bad
endif

# Every check runs, and the target fails if any of them missed.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

# Every check must fail on its bad input.
own-selftest: $(OWN_SELFTESTS)

# ================================================================
# Data under check
# ================================================================

# A level is checked on its final layout, after the spare-cell stage,
# once that exists, and on its placed layout before. Timing checks take
# the grade named by GRADE.
LAYOUT_ROOT  ?= $(PART_BUILD)/spare
SOURCE_ROOT  ?=
GRADE        ?= 1250
GRADE_SDC    := constraints/grades/$(GRADE).sdc
export GRADE_SDC
LANE_STAGE   ?= $(if $(wildcard $(LAYOUT_ROOT)/lane/final/acs_lane.def),final,place)
TOP_STAGE    ?= $(if $(wildcard $(LAYOUT_ROOT)/top/final/acs_top.def),final,place)

# $(1) level, $(2) stage, $(3) suffix
stage_path    = $(if $(filter final,$(2)),$(LAYOUT_ROOT)/$(1)/final/acs_$(1)$(3),$(PART_BUILD)/$(1)/place/acs_$(1)_$(2)$(3))

LANE_NETLIST ?= $(call stage_path,lane,$(LANE_STAGE),.v)
TOP_NETLIST  ?= $(call stage_path,top,$(TOP_STAGE),.v)
LANE_DEF     ?= $(call stage_path,lane,$(LANE_STAGE),.def)
TOP_DEF      ?= $(call stage_path,top,$(TOP_STAGE),.def)

LANE_CHAINS  ?= $(PART_BUILD)/lane/reports/scan_chains.txt
TOP_CHAINS   ?= $(PART_BUILD)/top/reports/scan_chains.txt

LANE_NAME    := acs_lane
LANE_VIEWS   ?= $(LAYOUT_ROOT)/lane/views
LANE_LEF     ?= $(LANE_VIEWS)/$(LANE_NAME).lef
LANE_LIB     ?= $(LANE_VIEWS)/$(LANE_NAME)_slow.lib

# Routed levels bring extracted parasitics for each corner. A placed
# level gets a wire estimate from its placement, used at both corners.
# $(1) level, $(2) stage, $(3) corner
spef_path     = $(if $(filter final,$(2)),$(LAYOUT_ROOT)/$(1)/final/acs_$(1)_$(3).spef,$(OWN_DIR)/spef/acs_$(1)_$(2).spef)
parasitics    = $(if $(filter final,$(1)),extracted from the routed layout,estimated from the placement)

LANE_SPEF_SS ?= $(call spef_path,lane,$(LANE_STAGE),slow)
LANE_SPEF_FF ?= $(call spef_path,lane,$(LANE_STAGE),fast)
TOP_SPEF_SS  ?= $(call spef_path,top,$(TOP_STAGE),slow)
TOP_SPEF_FF  ?= $(call spef_path,top,$(TOP_STAGE),fast)

# ================================================================
# Cell models for simulation
# ================================================================

# The kit's behavioural models name the RVT cells only. The other
# flavours get renamed copies, kept under the build folder.
CELL_MODEL_DIR := $(OWN_DIR)/cells
KIT_MODELS     := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
MODEL_TAGS     := $(foreach vt,$(sort $(VT_LIST) RVT),$(call vt_tag,$(vt)))

$(CELL_MODEL_DIR)/models.f: $(KIT_MODELS) tests/own.mk
	mkdir -p $(CELL_MODEL_DIR)
	rm -f $@
	for model in $(KIT_MODELS); do \
	  for tag in $(MODEL_TAGS); do \
	    copy=$(CELL_MODEL_DIR)/$$(basename $$model .v)_$$tag.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done

RTL_FILES := $(addprefix $(SOURCE_ROOT),rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
RAM_MODEL ?= $(SOURCE_ROOT)tb/fakeram_256x64.sv

# The part's defines stand between the cell models and the sources.
# $(1) list file, $(2) sources after the cell models
define file_list
mkdir -p $(dir $(1)); cat $(CELL_MODEL_DIR)/models.f > $(1); printf '%s\n' $(strip $(addprefix +define+,$(PART_DEFINES)) $(2)) >> $(1)
endef

# $(1) file that must exist, $(2) check name
define need_file
test -f $(1) || { echo "$(2): $(1) is missing, so the check cannot run"; exit 1; }
endef

# ================================================================
# Scan shift through every chain
# ================================================================

SCAN_DIR           := $(OWN_DIR)/scan
SCAN_LANE_SEGMENTS := 4

scan-shift: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(TOP_NETLIST),scan-shift)
	@$(call need_file,$(LANE_NETLIST),scan-shift)
	@mkdir -p $(SCAN_DIR)
	tclsh tests/scan_chain_table.tcl $(SCAN_DIR)/top_chains.txt $(LANE_CHAINS) $(TOP_CHAINS) $(SCAN_LANE_SEGMENTS)
	@$(call file_list,$(SCAN_DIR)/top.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/scan_shift_tb.sv)
	@echo "scan-shift: $(TOP_NETLIST) with $(LANE_NETLIST)"
	@$(call run_check_sim,$(SCAN_DIR)/top.f,scan_shift_tb,+chains=$(SCAN_DIR)/top_chains.txt,$(SCAN_DIR)/top.log); \
	  status=$$?; grep -h -i -e '^scan' -e error $(SCAN_DIR)/top.log; exit $$status

scan-shift-lane: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(LANE_NETLIST),scan-shift-lane)
	@mkdir -p $(SCAN_DIR)
	tclsh tests/scan_chain_table.tcl $(SCAN_DIR)/lane_chains.txt $(LANE_CHAINS)
	@$(call file_list,$(SCAN_DIR)/lane.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(SOURCE_ROOT)tests/scan_shift_tb.sv)
	@echo "scan-shift-lane: $(LANE_NETLIST)"
	@$(call run_check_sim,$(SCAN_DIR)/lane.f,scan_shift_tb,-DSCAN_LANE +chains=$(SCAN_DIR)/lane_chains.txt,$(SCAN_DIR)/lane.log); \
	  status=$$?; grep -h -i -e '^scan' -e error $(SCAN_DIR)/lane.log; exit $$status

# The expected table is changed by the rows of the case file (chain,
# added length, parity flip), so the shift must fail on those chains.
scan-shift-bad: scan-shift
	awk 'FNR == NR && !/^#/ { grow[$$1] = $$2; flip[$$1] = $$3; next } \
	     /^#/ { print; next } \
	     ($$1 in grow) { $$2 += grow[$$1]; $$3 = ($$3 + flip[$$1]) % 2 } { print }' \
	  tests/cases/scan_chain_errors.txt $(SCAN_DIR)/top_chains.txt > $(SCAN_DIR)/bad_chains.txt
	@$(call run_check_sim,$(SCAN_DIR)/top.f,scan_shift_tb,+chains=$(SCAN_DIR)/bad_chains.txt,$(SCAN_DIR)/bad.log); \
	  status=$$?; grep -h 'FAIL' $(SCAN_DIR)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-bad: the wrong chain table passed"; exit 1; fi; \
	  echo "scan-shift-bad: the wrong chain table was detected"

# ================================================================
# Four-state runs
# ================================================================

ACCESS_DIR := $(OWN_DIR)/access

# The bench's own four-state runs on the RTL. The eight-bank part keeps
# its runs beside the bench's build.
FOURSTATE_DIR ?= $(if $(BENCH_PART),$(OWN_DIR)/fourstate,build/tb/fourstate)

fourstate:
	BENCH_PART=$(BENCH_PART) FOURSTATE_DIR=$(FOURSTATE_DIR) tests/run_fourstate.sh

# No control output may be unknown after reset, on the netlists.
fourstate-netlist: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(TOP_NETLIST),fourstate-netlist)
	@$(call need_file,$(LANE_NETLIST),fourstate-netlist)
	@$(call file_list,$(ACCESS_DIR)/netlist.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@echo "fourstate-netlist: $(TOP_NETLIST) with $(LANE_NETLIST)"
	@$(call run_check_sim,$(ACCESS_DIR)/netlist.f,test_access_tb,+run=xcheck,$(ACCESS_DIR)/xcheck.log); \
	  status=$$?; grep -h -i -e '^xcheck' -e '^test_access' -e error $(ACCESS_DIR)/xcheck.log; exit $$status

# Without a reset the outputs stay unknown, which must be reported.
fourstate-bad: $(CELL_MODEL_DIR)/models.f
	@$(call file_list,$(ACCESS_DIR)/rtl.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(RTL_FILES) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@$(call run_check_sim,$(ACCESS_DIR)/rtl.f,test_access_tb,+run=xcheck -f $(SOURCE_ROOT)tests/cases/xcheck_no_reset.args,$(ACCESS_DIR)/xcheck_bad.log); \
	  status=$$?; grep -h 'FAIL' $(ACCESS_DIR)/xcheck_bad.log; \
	  if [ $$status -eq 0 ]; then echo "fourstate-bad: unknown outputs passed"; exit 1; fi; \
	  echo "fourstate-bad: unknown outputs were detected"

# ================================================================
# Lane assertions
# ================================================================

ASSERT_DIR     := $(OWN_DIR)/assertions
ASSERT_CASES   := tests/cases/lane_assertion_cases.txt
BENCH_SOURCES  := rtl tb model design.json signoff/acs_top.toml \
                  tests/bench_files.sh tests/bench_runs.sh tests/run_bench.sh

# Each case patches its own copy of the sources and builds the bench
# there. The run must fail, and the named assertion must be the one and
# only assertion that fired.
lane-assertions-bad:
	@rm -rf $(ASSERT_DIR) && mkdir -p $(ASSERT_DIR)
	@labels=$$(awk '!/^#/ && NF == 3 { print $$3 }' $(ASSERT_CASES)); \
	status=0; \
	while read -r patch run assertion; do \
	  case "$$patch" in ''|'#'*) continue ;; esac; \
	  copy=$(ASSERT_DIR)/$${patch%.patch}; \
	  mkdir -p $$copy && cp -r --parents $(BENCH_SOURCES) $$copy; \
	  if ! patch -s -p1 -d $$copy < tests/cases/$$patch > $$copy/patch.log 2>&1; then \
	    echo "lane-assertions-bad: $$patch does not apply, so the case cannot run"; status=1; continue; \
	  fi; \
	  if (cd $$copy && bash tests/run_bench.sh +test=$$run < /dev/null > bench.log 2>&1); then \
	    echo "lane-assertions-bad: $$patch passed run $$run"; status=1; continue; \
	  fi; \
	  log=$$copy/build/tb/verilator/test=$$run.log; \
	  fired=$$(for label in $$labels; do grep -q "[.]$$label: " $$log 2>/dev/null && echo $$label; done); \
	  if [ "$$fired" != "$$assertion" ]; then \
	    echo "lane-assertions-bad: $$patch in run $$run fired '$$(echo $$fired)' instead of $$assertion"; \
	    grep -h -m 2 'BENCH\|%Error' $$copy/bench.log $$log 2>/dev/null; \
	    status=1; continue; \
	  fi; \
	  echo "lane-assertions-bad: $$patch in run $$run: $$(grep -m 1 "[.]$$assertion: " $$log)"; \
	done < $(ASSERT_CASES); \
	if [ $$status -eq 0 ]; then echo "lane-assertions-bad: every patch was stopped by its own assertion"; fi; \
	exit $$status

# ================================================================
# Memory BIST through the TAP
# ================================================================

BIST_SEED ?= 1

# The eight-bank part draws its failing macro and address from the
# seed. The twelve-bank part plants its fault in bank 9 (macro 13), one
# of the four banks that the eight-bank part lacks, at 0xA7.
ifeq ($(PART),b8)
BIST_FAULT      :=
STUCK_MODEL     := tests/cases/fakeram_256x64_stuck.sv
STUCK_REPORT    := macro  7 .*FAIL at address 0x91
STUCK_PLACE     := macro 7 at 0x91
else
BIST_FAULT      := +fault_macro=13 +fault_address=167
STUCK_MODEL     := tests/cases/fakeram_256x64_stuck_b12.sv
STUCK_REPORT    := macro 14 .*FAIL at address 0xc6
STUCK_PLACE     := macro 14 at 0xC6
endif

bist: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(TOP_NETLIST),bist)
	@$(call need_file,$(LANE_NETLIST),bist)
	@$(call file_list,$(ACCESS_DIR)/netlist.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@echo "bist: $(TOP_NETLIST) with $(LANE_NETLIST)"
	@status=0; \
	for run in bist bist_fault; do \
	  $(call run_check_sim,$(ACCESS_DIR)/netlist.f,test_access_tb,+run=$$run +seed=$(BIST_SEED)$(if $(BIST_FAULT), $(BIST_FAULT)),$(ACCESS_DIR)/$$run.log) \
	    || status=1; \
	  grep -h -i -e '^bist' -e '^test_access' -e error $(ACCESS_DIR)/$$run.log; \
	done; exit $$status

# A macro model with a stuck cell must be reported by name and address.
bist-bad: $(CELL_MODEL_DIR)/models.f
	@$(call file_list,$(ACCESS_DIR)/stuck.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(SOURCE_ROOT)$(STUCK_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@$(call run_check_sim,$(ACCESS_DIR)/stuck.f,test_access_tb,+run=bist,$(ACCESS_DIR)/bist_bad.log); \
	  status=$$?; grep -h 'FAIL' $(ACCESS_DIR)/bist_bad.log; \
	  if [ $$status -eq 0 ]; then echo "bist-bad: the stuck cell passed"; exit 1; fi; \
	  grep -q '$(STUCK_REPORT)' $(ACCESS_DIR)/bist_bad.log \
	    || { echo "bist-bad: the stuck cell was not reported as $(STUCK_PLACE)"; exit 1; }; \
	  echo "bist-bad: the stuck cell was reported by macro and address"

# ================================================================
# Figures of the layout
# ================================================================

LAYOUT_DIR := $(OWN_DIR)/layout

layout-figures: export HOLD_BUFFER_PATTERN   = ^hold[0-9]+$$
layout-figures: export TARGET_UTILIZATION    = 56
layout-figures: export UTILIZATION_TOLERANCE = 1
layout-figures: export SCAN_CHAINS           = 16
layout-figures: export LANE_NAME             := $(LANE_NAME)
layout-figures-bad: export HOLD_BUFFER_PATTERN   = ^hold[0-9]+$$
layout-figures-bad: export TARGET_UTILIZATION    = 56
layout-figures-bad: export UTILIZATION_TOLERANCE = 1

layout-figures:
	@$(call need_file,$(LANE_DEF),layout-figures)
	@$(call need_file,$(TOP_DEF),layout-figures)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout-figures: $(TOP_DEF) with $(LANE_DEF)"
	@status=0; \
	LEVEL=lane LAYOUT_DEF=$(LANE_DEF) FIGURES_FILE=$(LAYOUT_DIR)/lane.txt EXTRA_LEFS= \
	  $(call run_check_layout,tests/layout_figures.tcl,$(LAYOUT_DIR)/lane.log) || status=1; \
	grep -h -i -e '^layout' -e error $(LAYOUT_DIR)/lane.log; \
	LEVEL=top LAYOUT_DEF=$(TOP_DEF) FIGURES_FILE=$(LAYOUT_DIR)/top.txt EXTRA_LEFS=$(LANE_LEF) \
	  LANE_FIGURES=$(LAYOUT_DIR)/lane.txt \
	  $(call run_check_layout,tests/layout_figures.tcl,$(LAYOUT_DIR)/top.log) || status=1; \
	grep -h -i -e '^layout' -e error $(LAYOUT_DIR)/top.log; \
	exit $$status

layout-figures-bad:
	@mkdir -p $(LAYOUT_DIR)
	@LEVEL=lane LAYOUT_DEF=tests/cases/layout_bad_lane.def FIGURES_FILE=$(LAYOUT_DIR)/bad.txt EXTRA_LEFS= \
	  $(call run_check_layout,tests/layout_figures.tcl,$(LAYOUT_DIR)/bad.log); \
	  status=$$?; grep -h 'FAIL' $(LAYOUT_DIR)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "layout-figures-bad: the bad layout passed"; exit 1; fi; \
	  grep -q 'layout_figures: 4 figures missed' $(LAYOUT_DIR)/bad.log \
	    || { echo "layout-figures-bad: not every planted miss was found"; exit 1; }; \
	  echo "layout-figures-bad: every planted miss was detected"

# ================================================================
# Flat timing across the hierarchy
# ================================================================

TIMING_DIR := $(OWN_DIR)/timing
FLAT_MODES ?= func shift capture bist

$(OWN_DIR)/spef/acs_lane_%.spef: $(PART_BUILD)/lane/place/acs_lane_%.def
	@mkdir -p $(@D)
	LEVEL=lane ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ EXTRA_LEFS= EXTRA_LIBS= EXTRA_RC_TCL= \
	  $(call run_check_layout,tests/estimate_spef.tcl,$@.log) || { tail -5 $@.log; exit 1; }

$(OWN_DIR)/spef/acs_top_%.spef: $(PART_BUILD)/top/place/acs_top_%.def
	@mkdir -p $(@D)
	LEVEL=top ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ EXTRA_LEFS=$(LANE_LEF) EXTRA_LIBS=$(LANE_LIB) EXTRA_RC_TCL=flow/top/rc.tcl \
	  $(call run_check_layout,tests/estimate_spef.tcl,$@.log) || { tail -5 $@.log; exit 1; }

FLAT_SPEFS := $(sort $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF))

flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_NAME         = acs_top
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export LANE_NAME       := $(LANE_NAME)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_SDC          = constraints/acs_top.sdc
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export SS_LIBS         := $(SLOW_LIBS)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export FF_LIBS         := $(FAST_LIBS)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export LANE_NETLIST    := $(LANE_NETLIST)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_NETLIST     := $(TOP_NETLIST)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export LANE_SPEF_SS    := $(LANE_SPEF_SS)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export LANE_SPEF_FF    := $(LANE_SPEF_FF)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_SPEF_SS     := $(TOP_SPEF_SS)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_SPEF_FF     := $(TOP_SPEF_FF)
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export LANE_PARASITICS := $(call parasitics,$(LANE_STAGE))
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export TOP_PARASITICS  := $(call parasitics,$(TOP_STAGE))
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export MACRO_CLOCK_PIN  = clk
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export CLOCK_LEAF_LIMIT = 64
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export SKEW_CLOCK       = clk
flat-timing flat-timing-bad flat-skew-bad lane-budgets lane-port-slack out-ready-paths: export SKEW_LIMIT       = 100

# Skew does not depend on the mode, so it is judged in func alone.
flat-timing: $(FLAT_SPEFS)
	@$(call need_file,$(TOP_NETLIST),flat-timing)
	@$(call need_file,$(LANE_NETLIST),flat-timing)
	@mkdir -p $(TIMING_DIR)
	@echo "flat-timing: $(TOP_NETLIST) with $(LANE_NETLIST)"
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  MODE=$$mode MODE_SDC=constraints/modes/$$mode.sdc REPORT_PREFIX=$(TIMING_DIR)/$$mode \
	  RESOLVED_SDC=$(if $(filter final,$(TOP_STAGE)),$(LAYOUT_ROOT)/top/sdc/acs_top_$(GRADE)_$$mode.sdc) \
	  SKEW_CHECK=$$([ $$mode = func ] && echo 1 || echo 0) \
	    $(call run_check_layout,tests/flat_timing.tcl,$(TIMING_DIR)/$$mode.log) || status=1; \
	  grep -h -i -e '^flat' -e error $(TIMING_DIR)/$$mode.log; \
	done; exit $$status

# A core clock of 300 ps must fail setup.
flat-timing-bad: $(FLAT_SPEFS)
	@mkdir -p $(TIMING_DIR)
	@MODE=func MODE_SDC=tests/cases/flat_tight_clock.sdc REPORT_PREFIX=$(TIMING_DIR)/bad SKEW_CHECK=0 \
	  $(call run_check_layout,tests/flat_timing.tcl,$(TIMING_DIR)/bad.log); \
	  status=$$?; grep -h 'FAIL' $(TIMING_DIR)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "flat-timing-bad: a 300 ps clock passed"; exit 1; fi; \
	  grep -Eq 'ss setup +wns -[3-9][0-9]{2}\.' $(TIMING_DIR)/bad.log \
	    || { echo "flat-timing-bad: setup at 300 ps was not reported as missed by 300 ps or more"; exit 1; }; \
	  echo "flat-timing-bad: the missed setup was detected"

# The same layout held to a skew of 20 ps must fail at both corners and
# on both edges, with figures parsed from the report.
flat-skew-bad: $(FLAT_SPEFS)
	@mkdir -p $(TIMING_DIR)
	@MODE=func MODE_SDC=constraints/modes/func.sdc REPORT_PREFIX=$(TIMING_DIR)/skew_bad SKEW_CHECK=1 SKEW_LIMIT=20 \
	  $(call run_check_layout,tests/flat_timing.tcl,$(TIMING_DIR)/skew_bad.log); \
	  status=$$?; grep -h 'skew.*FAIL' $(TIMING_DIR)/skew_bad.log; \
	  if [ $$status -eq 0 ]; then echo "flat-skew-bad: a skew limit of 20 ps passed"; exit 1; fi; \
	  count=$$(grep -Ec 'skew clk (ss|ff) (rise|fall) +[0-9]+\.[0-9] ps \(latency .*FAIL' $(TIMING_DIR)/skew_bad.log); \
	  [ "$$count" -eq 4 ] || { echo "flat-skew-bad: $$count of 4 skew figures failed with a parsed figure"; exit 1; }; \
	  echo "flat-skew-bad: skew over 20 ps was detected at both corners on both edges"

# ================================================================
# Top's timing model against the routed top
# ================================================================

MODEL_DIR     := $(OWN_DIR)/model
MODEL_CORNERS := slow typical fast
TOP_VIEWS     ?= $(LAYOUT_ROOT)/top/views
TOP_HANDOFF_SDC ?= $(LAYOUT_ROOT)/top/sdc/acs_top_$(GRADE)_func.sdc
MODEL_REPORT  ?= $(MODEL_DIR)/acs_top_model_timing.txt

corner_cell_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

model-timing model-timing-bad: export TOP_NAME              = acs_top
model-timing model-timing-bad: export TOP_NETLIST          := $(LAYOUT_ROOT)/top/final/acs_top.v
model-timing model-timing-bad: export HANDOFF_SDC          := $(TOP_HANDOFF_SDC)
model-timing model-timing-bad: export MODEL_OPTIMISM_LIMIT  = 1.0
model-timing model-timing-bad: export MODEL_PESSIMISM_LIMIT = 10.0
model-timing model-timing-bad: export MODEL_CLOCK_PORTS     = clk tck
model-timing model-timing-bad: export MODEL_REPORTED_PORTS  = rst_n trst_n

# $(1) corner of the routed top, $(2) corner of the model, $(3) report
define model_timing_corner
ROUTED_LIBS="$(call corner_cell_libs,$(1)) $(MACRO_LIB) $(LANE_VIEWS)/$(LANE_NAME)_$(1).lib" \
  TOP_SPEF=$(LAYOUT_ROOT)/top/final/acs_top_$(1).spef MODEL_SIDE=routed REPORT_FILE=$(MODEL_DIR)/routed_$(1).tsv \
  CLOCK_OFFSET=$$(cut -d ' ' -f 1 $(TOP_VIEWS)/acs_top_$(1).latency) \
  $(call run_check_layout,tests/model_timing.tcl,$(MODEL_DIR)/routed_$(1).log) || status=1; \
TOP_MODEL=$(TOP_VIEWS)/acs_top_$(2).lib MODEL_SIDE=model REPORT_FILE=$(MODEL_DIR)/model_$(2)_for_$(1).tsv \
  CLOCK_OFFSET=$$(cut -d ' ' -f 1 $(TOP_VIEWS)/acs_top_$(1).latency) \
  $(call run_check_layout,tests/model_timing.tcl,$(MODEL_DIR)/model_$(2)_for_$(1).log) || status=1; \
tclsh tests/model_timing_compare.tcl $(1) $(MODEL_DIR)/routed_$(1).tsv $(MODEL_DIR)/model_$(2)_for_$(1).tsv $(3) || status=1;
endef

# The model's arcs are nominal, so each side takes the block's OCV
# derate, as the level above does for every cell.
model-timing:
	@for file in $(LAYOUT_ROOT)/top/final/acs_top.v $(TOP_HANDOFF_SDC) \
	  $(foreach corner,$(MODEL_CORNERS),$(TOP_VIEWS)/acs_top_$(corner).lib $(TOP_VIEWS)/acs_top_$(corner).latency \
	    $(LAYOUT_ROOT)/top/final/acs_top_$(corner).spef $(LANE_VIEWS)/$(LANE_NAME)_$(corner).lib); do \
	  $(call need_file,$$file,model-timing); done
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@echo "# acs_top Liberty model against the routed acs_top, port slacks in the functional mode" > $(MODEL_REPORT)
	@status=0; $(foreach corner,$(MODEL_CORNERS),$(call model_timing_corner,$(corner),$(corner),$(MODEL_REPORT))) exit $$status

# The fast model held against the slow routed top must fail.
model-timing-bad: model-timing
	@status=0; $(call model_timing_corner,slow,fast,$(MODEL_DIR)/bad.txt) \
	  if [ $$status -eq 0 ]; then echo "model-timing-bad: the fast model passed against the slow top"; exit 1; fi; \
	  echo "model-timing-bad: the fast model was refused against the slow top"

# ================================================================
# Hand-off constraints read on their own
# ================================================================

SDC_READ_DIR   := $(OWN_DIR)/sdc_read
SDC_READ_MODES := func shift capture bist
# The twelve-bank part hands off at 1.25 GHz alone.
SDC_READ_GRADES := 1250 $(if $(filter b8,$(PART)),1125)

# $(1) level, $(2) corner libraries, $(3) SDC, $(4) log
define sdc_read
READ_DESIGN=acs_$(1) READ_SDC=$(3) \
  READ_LIBS="$(2) $(MACRO_LIB) $(if $(filter top,$(1)),$(LANE_VIEWS)/$(LANE_NAME)_$(if $(findstring FF,$(2)),fast,slow).lib)" \
  READ_NETLISTS=$(LAYOUT_ROOT)/$(1)/final/acs_$(1).v \
  $(call run_check_layout,tests/handoff_sdc_read.tcl,$(4))
endef

# Each mode of each level and grade is read at the slow corner, and
# the functional mode at the fast one too, in a session that sources
# nothing of the project's.
handoff-sdc-read:
	@mkdir -p $(SDC_READ_DIR)
	@status=0; \
	for grade in $(SDC_READ_GRADES); do \
	  for level in lane top; do \
	    for mode in $(SDC_READ_MODES); do \
	      sdc=$(LAYOUT_ROOT)/$$level/sdc/acs_$${level}_$${grade}_$$mode.sdc; \
	      log=$(SDC_READ_DIR)/$${level}_$${grade}_$$mode.log; \
	      test -f $$sdc || { echo "handoff-sdc-read: $$sdc is missing, so the check cannot run"; status=1; continue; }; \
	      if [ $$level = lane ]; then \
	        $(call sdc_read,lane,$(SLOW_LIBS),$$sdc,$$log) || status=1; \
	      else \
	        $(call sdc_read,top,$(SLOW_LIBS),$$sdc,$$log) || status=1; \
	      fi; \
	      grep -h '^handoff_sdc_read' $$log; \
	    done; \
	  done; \
	  $(call sdc_read,lane,$(FAST_LIBS),$(LAYOUT_ROOT)/lane/sdc/acs_lane_$${grade}_func.sdc,$(SDC_READ_DIR)/lane_$${grade}_func_fast.log) || status=1; \
	  grep -h '^handoff_sdc_read' $(SDC_READ_DIR)/lane_$${grade}_func_fast.log; \
	  $(call sdc_read,top,$(FAST_LIBS),$(LAYOUT_ROOT)/top/sdc/acs_top_$${grade}_func.sdc,$(SDC_READ_DIR)/top_$${grade}_func_fast.log) || status=1; \
	  grep -h '^handoff_sdc_read' $(SDC_READ_DIR)/top_$${grade}_func_fast.log; \
	done; \
	exit $$status

# The top's functional constraints with the helper's procedure left in
# must fail.
handoff-sdc-read-bad:
	@mkdir -p $(SDC_READ_DIR)
	@test -f $(TOP_HANDOFF_SDC) || { echo "handoff-sdc-read-bad: no top SDC to spoil"; exit 1; }
	@cat $(TOP_HANDOFF_SDC) tests/cases/handoff_sdc_unresolved.sdc > $(SDC_READ_DIR)/bad.sdc
	@if $(call sdc_read,top,$(SLOW_LIBS),$(SDC_READ_DIR)/bad.sdc,$(SDC_READ_DIR)/bad.log); then \
	  echo "handoff-sdc-read-bad: constraints that call the helper's procedure were read"; exit 1; fi; \
	grep -h '^handoff_sdc_read' $(SDC_READ_DIR)/bad.log; \
	echo "handoff-sdc-read-bad: the unresolved constraints were refused"

include tests/tap_table.mk
include tests/power_estimate.mk


# ================================================================
# Lane port budgets from the top
# ================================================================

# The top's measured share of each lane port, flat at SS, from which
# the lane's budgets in constraints/acs_lane.sdc are derived.
BUDGET_DIR := $(OWN_DIR)/budgets

lane-budgets: $(FLAT_SPEFS)
	@mkdir -p $(BUDGET_DIR)
	@MODE=func MODE_SDC=constraints/modes/func.sdc REPORT_PREFIX=$(BUDGET_DIR)/lane_budgets SKEW_CHECK=0 \
	  $(call run_check_layout,tests/lane_budgets.tcl,$(BUDGET_DIR)/lane_budgets.log) \
	  || { tail -20 $(BUDGET_DIR)/lane_budgets.log; exit 1; }
	@grep -h "^lane budgets" $(BUDGET_DIR)/lane_budgets.log

# Paths from out_ready alone, flat, for design review row P1.
# OUT_READY_DIR keeps the reports of another layout root apart.
OUT_READY_DIR ?= $(OWN_DIR)/out_ready

.PHONY: out-ready-paths

out-ready-paths: $(FLAT_SPEFS)
	@mkdir -p $(OUT_READY_DIR)
	@MODE=func MODE_SDC=constraints/modes/func.sdc REPORT_PREFIX=$(OUT_READY_DIR)/func SKEW_CHECK=0 \
	  RESOLVED_SDC=$(if $(filter final,$(TOP_STAGE)),$(LAYOUT_ROOT)/top/sdc/acs_top_$(GRADE)_func.sdc) \
	  $(call run_check_layout,tests/out_ready_paths.tcl,$(OUT_READY_DIR)/func.log) \
	  || { tail -20 $(OUT_READY_DIR)/func.log; exit 1; }
	@grep -h "^out_ready" $(OUT_READY_DIR)/func.log

# The lane alone on its final layout at SS, with its own budgets, for
# the slack column of the specification's budget table.
PORT_SLACK_MODE ?= func

.PHONY: lane-port-slack

lane-port-slack: $(LANE_SPEF_SS)
	@mkdir -p $(BUDGET_DIR)
	@RESOLVED_SDC=$(LAYOUT_ROOT)/lane/sdc/$(LANE_NAME)_$(GRADE)_$(PORT_SLACK_MODE).sdc \
	  $(call run_check_layout,tests/lane_port_slack.tcl,$(BUDGET_DIR)/lane_port_slack_$(PORT_SLACK_MODE).log) \
	  || { tail -20 $(BUDGET_DIR)/lane_port_slack_$(PORT_SLACK_MODE).log; exit 1; }
	@grep -h "^lane port slack" $(BUDGET_DIR)/lane_port_slack_$(PORT_SLACK_MODE).log

# ================================================================
# Configuration decoder against release 1.2's
# ================================================================

# The decoder's ready and context-select logic was rewritten for the
# 1.25 GHz grade, and must equal release 1.2's register for register.
.PHONY: decoder-equiv decoder-equiv-bad

decoder-equiv:
	@bash tests/decoder_equiv.sh

# One term of the ready logic changed must fail the proof.
decoder-equiv-bad:
	@mkdir -p $(OWN_DIR)
	@sed 's/(state > RESPOND)/(state == RESPOND)/' rtl/top/cfg_decoder.sv > $(OWN_DIR)/cfg_decoder_bad.sv
	@cmp -s rtl/top/cfg_decoder.sv $(OWN_DIR)/cfg_decoder_bad.sv \
	  && { echo "decoder-equiv-bad: the bad decoder could not be made"; exit 1; } || true
	@if bash tests/decoder_equiv.sh $(OWN_DIR)/cfg_decoder_bad.sv; then \
	  echo "decoder-equiv-bad: a changed ready term passed"; exit 1; fi
	@echo "decoder-equiv-bad: the changed ready term was refused"

# ================================================================
# Maintenance slot spacing
# ================================================================

# The lanes rely on the top keeping maintenance slots two stages apart
# (interface specification, section 8.2). The top's rule is proved on
# group_ctrl and watched at every lane in the bench runs.
maint-spacing:
	@MAINT_SPACING_DIR=$(OWN_DIR)/maint_spacing bash tests/maint_spacing.sh

# A top that launches a slot in the cycle after another must fail both.
maint-spacing-bad:
	@MAINT_SPACING_DIR=$(OWN_DIR)/maint_spacing_bad bash tests/maint_spacing.sh --bad
