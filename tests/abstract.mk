# ------------------------------------------------------------------
# abstract.mk   Top abstract against release 1.2's
# ------------------------------------------------------------------

.PHONY: abstract-check abstract-check-bad

ABSTRACT_REFERENCE  := tests/cases/acs_top_release_1_2.lef
ABSTRACT_MOVED      := tests/cases/acs_top_moved_pin.lef
ABSTRACT_MOVED_PIN  := cfg_req_data[0]
ABSTRACT_CANDIDATE  ?= $(or $(LAYOUT_ROOT),build/spare)/top/views/acs_top.lef

# $(1) candidate abstract
define run_abstract_check
$${PYTHON_EXE:-python3} tests/abstract_check.py $(ABSTRACT_REFERENCE) $(1)
endef

# The outline, every pin and the supply pins must match, so that the
# top takes release 1.2's place in the switch.
abstract-check:
	@test -f $(ABSTRACT_CANDIDATE) || { echo "abstract-check: $(ABSTRACT_CANDIDATE) is missing, so the check cannot run"; exit 1; }
	@echo "abstract-check: $(ABSTRACT_CANDIDATE) against $(ABSTRACT_REFERENCE)"
	@$(call run_abstract_check,$(ABSTRACT_CANDIDATE))

# The moved pin's case was made from the reference as below (title line shortened).
#   sed -e '1c\# acs_top_moved_pin.lef: ...' -e '/^  PIN cfg_req_data\[0\]$/,/^  END cfg_req_data\[0\]$/s/RECT  9\.6 0 9\.624 0\.084 ;/RECT  9.648 0 9.672 0.084 ;/' tests/cases/acs_top_release_1_2.lef > tests/cases/acs_top_moved_pin.lef
# Its pin must be reported, and nothing else.
abstract-check-bad:
	@output=$$($(call run_abstract_check,$(ABSTRACT_MOVED))); \
	  status=$$?; echo "$$output"; \
	  if [ $$status -eq 0 ]; then echo "abstract-check-bad: the moved pin passed"; exit 1; fi; \
	  echo "$$output" | grep -Fq "abstract: pin $(ABSTRACT_MOVED_PIN) shapes differ" \
	    || { echo "abstract-check-bad: pin $(ABSTRACT_MOVED_PIN) was not reported"; exit 1; }; \
	  count=$$(echo "$$output" | grep -c '^abstract: '); \
	  [ "$$count" -eq 2 ] && echo "$$output" | tail -1 | grep -qx 'abstract: 1 difference' \
	    || { echo "abstract-check-bad: more than the moved pin was reported"; exit 1; }; \
	  echo "abstract-check-bad: the moved pin was detected"
