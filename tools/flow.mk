# ------------------------------------------------------------------
# flow.mk   Tool commands behind the flow's stages
# ------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck

# ---- synthesis --------------------------------------------------------

# $(1) output folder, $(2) log
define run_synth
	mkdir -p $(1)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TRIES=$(SYNTH_TRIES) \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" $(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -h "FLOW-040" $(2) || true
endef

# ---- place and route ----------------------------------------------------

# The router's own report of failing paths, by register, after each
# placement stage.
STAGE_REPORT_HOOK := tools/stage_report.tcl
export STAGE_REPORT_HOOK

# Clock tree, routing checks and routed repair in the router's own
# commands, as procedures that the flow calls.
PNR_COMMANDS := tools/pnr_commands.tcl
export PNR_COMMANDS

# Commands of the ECO stages on a routed layout, kept apart so that
# the stages of release 1.0 keep their inputs.
ECO_COMMANDS := tools/eco_commands.tcl
export ECO_COMMANDS

# $(1) script, $(2) log
define run_pnr
	$(PNR_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	grep -h "FLOW-FAIL\|^[a-z0-9_]*: wns\|^scan " $(2) || true
endef

# A run that must fail, as the check of a broken layout.
# $(1) script, $(2) log
define run_pnr_failing
	if $(PNR_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1; then \
	  echo "$(1) passed a layout that it must refuse"; exit 1; fi
	grep -q "checks failed" $(2) || { tail -5 $(2); echo "$(1) stopped before its checks"; exit 1; }
	grep -h "^check" $(2)
endef

# ---- equivalence ----------------------------------------------------------

# The checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with inputs one below.
# Scan outputs are taken off both sides and scan_en is held low. With
# two clocks the rule on pulses is off, so crossings stay unchecked.
# Hardened blocks are compared at their pins, by the reference's boxes.
# $(1) work folder, $(2) candidate netlist, $(3) log
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  $(foreach define,$(SYNTH_DEFINES),-D $(define)) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(SYNTH_SOURCES) > $(3) 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),'$(abspath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
	  "constants: {scan_en: 0}" \
	  $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "report_json: report.json" > $(1)/job.yaml
	log=$$(realpath $(3)); cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml >> $$log 2>&1; \
	  status=$$?; tail -5 $$log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
