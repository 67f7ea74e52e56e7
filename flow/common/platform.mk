# ------------------------------------------------------------------
# platform.mk   ASAP7 kit files and cell choices
# ------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

# ---- threshold voltages -------------------------------------------

# The first flavour gives the flops, lockup latches and clock buffers.
VT_LIST       ?= LVT RVT SLVT
VT_PRIMARY    := $(word 1,$(VT_LIST))
vt_tag         = $(patsubst %VT,%,$(1))

# ---- slow corner Liberty ------------------------------------------

slow_libs      = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

# The clock gate instantiated in the RTL is the RVT one, so RVT is
# always read even where it is not in VT_LIST.
SLOW_LIBS     := $(foreach vt,$(sort $(VT_LIST) RVT),$(call slow_libs,$(vt)))
SLOW_LIBS     := $(call slow_libs,$(VT_PRIMARY)) \
                 $(filter-out $(call slow_libs,$(VT_PRIMARY)),$(SLOW_LIBS))

# ---- typical and fast corner Liberty ------------------------------

corner_libs    = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
TYPICAL_LIBS  := $(foreach vt,$(VT_PRIMARY) $(filter-out $(VT_PRIMARY),$(sort $(VT_LIST) RVT)),$(call corner_libs,$(vt),TT))
FAST_LIBS     := $(foreach vt,$(VT_PRIMARY) $(filter-out $(VT_PRIMARY),$(sort $(VT_LIST) RVT)),$(call corner_libs,$(vt),FF))

MACRO_NAME    := fakeram_256x64
MACRO_LIB     := $(LIB_DIR)/$(MACRO_NAME).lib
MACRO_LEF     := $(LEF_DIR)/$(MACRO_NAME).lef

# ---- LEF ------------------------------------------------------------

TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(sort $(VT_LIST) RVT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

CELL_GDS      := $(foreach vt,$(sort $(VT_LIST) RVT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# The kit has no layout of the SRAM, which stays a black box.
GDS_ALLOW_EMPTY := ^fakeram_

# ---- cell choices -----------------------------------------------------

PRIMARY_TAG   := $(call vt_tag,$(VT_PRIMARY))
SITE          := asap7sc7p5t
TAP_CELL      := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
SCAN_CELL     := SDFHx1_ASAP7_75t_$(PRIMARY_TAG)
LOCKUP_CELL   := DLLx1_ASAP7_75t_$(PRIMARY_TAG)
HOLD_BUFFER   := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
TIE_LOW_CELL  := TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
TIE_LOW_PIN   := L

# DFFHQx4 has no scan twin, and every sequential cell but the
# primary flavour's is barred so that the scan swap finds one family.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* \
                 DFFLQ*_ASAP7* ICGx*_ASAP7* \
                 $(foreach vt,$(filter-out $(VT_PRIMARY),$(sort $(VT_LIST) RVT)),DFF*_ASAP7_75t_$(call vt_tag,$(vt)) DLL*_ASAP7_75t_$(call vt_tag,$(vt)) DHL*_ASAP7_75t_$(call vt_tag,$(vt)))

# Rows take fillers of the flavour of the cells beside them.
FILL_CELLS    := $(foreach tag,$(foreach vt,$(sort $(VT_LIST) RVT),$(call vt_tag,$(vt))), \
                   FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag) \
                   $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(tag)))
PHYSICAL_CELLS = $(TAP_CELL) $(FILL_CELLS)

export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIB MACRO_LEF TECH_LEF CELL_LEFS SITE \
       TAP_CELL SCAN_CELL LOCKUP_CELL HOLD_BUFFER TIE_LOW_CELL TIE_LOW_PIN DONT_USE MACRO_NAME \
       FILL_CELLS PHYSICAL_CELLS

# ---- scan and clock cells ------------------------------------------

SCAN_CLOCK             := clk
SCAN_FLOP_REGEXP       := ^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$$
SCAN_CELL_FORMAT       := SDFHx%s_ASAP7_75t_%s
SCAN_CELL_REGEXP       := ^SDFHx[0-9]+_ASAP7
CLOCK_GATE_PATTERN     := ICG*
LOCKUP_PATTERN         := scan_lockup_*
CLOCK_BUFFER           := BUFx4_ASAP7_75t_$(PRIMARY_TAG)
# Sizes tried for a delay buffer ahead of a clock branch
CLOCK_DELAY_CELLS      := $(foreach size,2 3 4 5 6f 8,BUFx$(size)_ASAP7_75t_$(PRIMARY_TAG))
CLOCK_FLAVOUR          := $(PRIMARY_TAG)
PORT_BUFFER            := BUFx4_ASAP7_75t_$(PRIMARY_TAG)
PORT_BUFFER_PATTERN    := BUF*
DANGLING_CELL_PATTERNS := TIEHI* TIELO* BUF* INV* HB*

# Chains are walked in columns of 40 sites.
STITCH_COLUMN          := 10.8

export SCAN_CLOCK SCAN_FLOP_REGEXP SCAN_CELL_FORMAT SCAN_CELL_REGEXP CLOCK_GATE_PATTERN LOCKUP_PATTERN \
       CLOCK_BUFFER CLOCK_DELAY_CELLS CLOCK_FLAVOUR PORT_BUFFER PORT_BUFFER_PATTERN DANGLING_CELL_PATTERNS STITCH_COLUMN
