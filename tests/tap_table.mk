# ------------------------------------------------------------------
# tap_table.mk   TAP instruction table from the final netlists
# ------------------------------------------------------------------

.PHONY: tap-table tap-table-bad

TAP_DIR          := $(OWN_DIR)/access
TAP_TABLE        := $(TAP_DIR)/tap_instructions.tsv
TAP_CASE         := $(if $(BENCH_PART),tap_instructions_$(BENCH_PART),tap_instructions)
TAP_EXPECTED     := $(SOURCE_ROOT)tests/cases/$(TAP_CASE).txt
TAP_EXPECTED_BAD := $(SOURCE_ROOT)tests/cases/$(TAP_CASE)_bad.txt

# $(1) expected table, $(2) table written, $(3) log
define run_tap_table
$(call run_check_sim,$(TAP_DIR)/tap_table.f,test_access_tb,+run=tap_table +expected=$(1) +table=$(2) +top_netlist=$(TOP_NETLIST) +lane_netlist=$(LANE_NETLIST),$(3))
endef

# Every code is loaded and its data register measured on the netlists.
# A row that differs from the expected table fails the run.
tap-table: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(TOP_NETLIST),tap-table)
	@$(call need_file,$(LANE_NETLIST),tap-table)
	@$(call file_list,$(TAP_DIR)/tap_table.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@echo "tap-table: $(TOP_NETLIST) with $(LANE_NETLIST)"
	@rm -f $(TAP_TABLE)
	@$(call run_tap_table,$(TAP_EXPECTED),$(TAP_TABLE),$(TAP_DIR)/tap_table.log); \
	  status=$$?; grep -h -i -e '^tap_table' -e '^test_access' -e error $(TAP_DIR)/tap_table.log; \
	  test -s $(TAP_TABLE) || { echo "tap-table: $(TAP_TABLE) was not written"; status=1; }; \
	  exit $$status

# The wrong length of code 0x9 and the wrong IDCODE of code 0x1 must be
# reported, and nothing else. Both are read from the rows of codes 0x1
# and 0x9 in the two tables.
TAP_IDCODE          = $(shell awk '$$1 == "0x1" {print $$3}' $(TAP_EXPECTED))
TAP_IDCODE_BAD      = $(shell awk '$$1 == "0x1" {print $$3}' $(TAP_EXPECTED_BAD))
TAP_STATUS_BITS     = $(shell awk '$$1 == "0x9" {print $$2}' $(TAP_EXPECTED))
TAP_STATUS_BITS_BAD = $(shell awk '$$1 == "0x9" {print $$2}' $(TAP_EXPECTED_BAD))

tap-table-bad: $(CELL_MODEL_DIR)/models.f
	@$(call need_file,$(TOP_NETLIST),tap-table-bad)
	@$(call need_file,$(LANE_NETLIST),tap-table-bad)
	@$(call file_list,$(TAP_DIR)/tap_table.f,$(SOURCE_ROOT)tb/acs_fault_pkg.sv $(RAM_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) $(SOURCE_ROOT)tests/test_access_tb.sv)
	@$(call run_tap_table,$(TAP_EXPECTED_BAD),$(TAP_DIR)/tap_instructions_bad.tsv,$(TAP_DIR)/tap_table_bad.log); \
	  status=$$?; grep -h 'tap_table: FAIL' $(TAP_DIR)/tap_table_bad.log; \
	  if [ $$status -eq 0 ]; then echo "tap-table-bad: the wrong table passed"; exit 1; fi; \
	  grep -q 'tap_table: FAIL code 0x9 dr_bits $(TAP_STATUS_BITS), expected $(TAP_STATUS_BITS_BAD)$$' $(TAP_DIR)/tap_table_bad.log \
	    || { echo "tap-table-bad: the length of code 0x9 was not reported"; exit 1; }; \
	  grep -q "tap_table: FAIL code 0x1 capture $(TAP_IDCODE), expected $(TAP_IDCODE_BAD)$$" $(TAP_DIR)/tap_table_bad.log \
	    || { echo "tap-table-bad: the IDCODE of code 0x1 was not reported"; exit 1; }; \
	  count=$$(grep -c 'tap_table: FAIL' $(TAP_DIR)/tap_table_bad.log); \
	  [ "$$count" -eq 2 ] || { echo "tap-table-bad: $$count rows reported instead of 2"; exit 1; }; \
	  echo "tap-table-bad: both wrong rows were detected"
