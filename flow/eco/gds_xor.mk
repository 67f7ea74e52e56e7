# ------------------------------------------------------------------
# gds_xor.mk   Layer XOR of the metal-only ECO against 1.1
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4

.PHONY: gds-xor-lane gds-xor-top gds-xor-bad

# ---- inputs and outputs by level --------------------------------------

gds-xor-lane: XOR_LEVEL = lane
gds-xor-top:  XOR_LEVEL = top
gds-xor-bad:  XOR_LEVEL = $(or $(LEVEL),lane)

OLD       ?= build/spare/$(XOR_LEVEL)/final/acs_$(XOR_LEVEL).gds
NEW       ?= build/metal/$(XOR_LEVEL)/final/acs_$(XOR_LEVEL).gds
XOR_TABLE ?= build/metal/$(XOR_LEVEL)/reports/acs_$(XOR_LEVEL)_gds_xor.tsv
BAD_DIR   ?= build/metal/$(XOR_LEVEL)/xor_bad

# ---- XOR run ------------------------------------------------------------

# The stream writes the DEF's placement blockages and regions on 31/0
# and 32/0, which the kit's layer map lacks. They are named here so that
# they are compared as base layers, and any other unknown layer fails.
XOR_EXTRA_LAYERS ?= 31/0:PLACEMENT_BLK 32/0:REGIONS

KLAYOUT_RUN := QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 klayout -zz
XOR_RUN     = $(KLAYOUT_RUN) -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
              -rd extra="$(XOR_EXTRA_LAYERS)" -rd threads=$(THREADS)

gds-xor-lane gds-xor-top:
	$(XOR_RUN) -rd old=$(OLD) -rd new=$(NEW) -rd table=$(XOR_TABLE) -r flow/eco/gds_xor.py

# ---- check on a moved cell ----------------------------------------------

# One logic cell of NEW is moved by one placement site. The XOR against
# OLD must fail on it and list base layers.
BAD_GDS   = $(BAD_DIR)/acs_$(XOR_LEVEL)_moved.gds
BAD_TABLE = $(BAD_DIR)/acs_$(XOR_LEVEL)_moved_xor.tsv
BAD_LOG   = $(BAD_DIR)/acs_$(XOR_LEVEL)_moved_xor.log

gds-xor-bad:
	mkdir -p $(BAD_DIR)
	rm -f $(BAD_GDS) $(BAD_TABLE) $(BAD_LOG)
	$(KLAYOUT_RUN) -rd source=$(NEW) -rd target=$(BAD_GDS) -rd dx=0.054 -r flow/eco/gds_move_cell.py
	if $(XOR_RUN) -rd old=$(OLD) -rd new=$(BAD_GDS) -rd table=$(BAD_TABLE) \
	     -r flow/eco/gds_xor.py > $(BAD_LOG) 2>&1; then \
	  cat $(BAD_LOG); echo "gds-xor-bad: FAIL: the XOR passed a layout with a moved cell"; exit 1; \
	fi
	cat $(BAD_LOG)
	grep -q "FAIL: base layers differ" $(BAD_LOG) && awk -F'\t' '$$3 == "base" && $$6 + $$7 > 0' $(BAD_TABLE) | grep -q . \
	  || { echo "gds-xor-bad: FAIL: the XOR failed without listing a base layer"; exit 1; }
	@echo "gds-xor-bad: PASS: the moved cell shows on $$(awk -F'\t' '$$3 == "base" && $$6 + $$7 > 0' $(BAD_TABLE) | wc -l) base layers"
