# ------------------------------------------------------------------
# release.mk   Release 1.2 sources and their synthesis
# ------------------------------------------------------------------

# Release 1.2 changes function as a metal-only ECO. The tree keeps the
# RTL, model and benches of release 1.0, so that make still rebuilds
# its layouts, and the patch in eco/ is applied to a copy of them,
# which the ECO's synthesis, sign-off and own checks read.
RELEASE_DIR     := build/release_1_2
RELEASE_SRC     := $(RELEASE_DIR)/src
RELEASE_PATCH   := eco/release_1_2.patch
RELEASE_TREES   := rtl model tb tests
RELEASE_FILES   := $(shell find $(RELEASE_TREES) -type f)

RELEASE_COMMON  := rtl/common/acs_pkg.sv $(filter-out rtl/common/acs_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RELEASE_LANE_RTL = $(addprefix $(RELEASE_SRC)/,$(RELEASE_COMMON) $(sort $(wildcard rtl/lane/*.sv)))
RELEASE_TOP_RTL  = $(RELEASE_LANE_RTL) $(addprefix $(RELEASE_SRC)/,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: release-sources release-synth

release-sources: $(RELEASE_SRC)/patched

$(RELEASE_SRC)/patched: $(RELEASE_PATCH) $(RELEASE_FILES)
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(RELEASE_TREES) $(RELEASE_SRC)/
	patch -p1 -s -d $(RELEASE_SRC) < $(RELEASE_PATCH)
	touch $@

# The patched RTL goes through release 1.0's synthesis script. Its
# netlists are what the ECO layouts are proved equal to.
release-synth: release-sources
	$(MAKE) -f flow/common/level.mk LEVEL=lane THREADS=$(THREADS) BUILD_DIR=$(RELEASE_DIR)/lane \
	  SYNTH_SOURCES="$(RELEASE_LANE_RTL)" synth
	$(MAKE) -f flow/common/level.mk LEVEL=top THREADS=$(THREADS) BUILD_DIR=$(RELEASE_DIR)/top \
	  SYNTH_SOURCES="$(RELEASE_TOP_RTL)" synth
