# The top's testbench cases against the model and the bench's runs

CASES_CHECK_DIR := $(BUILD)/checks_cases
CASES_BROKEN_DIR := $(CASES_CHECK_DIR)/broken

.PHONY: check-cases check-cases-faults

# $(call cases_check,cases,log)
cases_check = $(PYTHON) scripts/cases_check.py --scratch $(CASES_CHECK_DIR)/generated --cases $(1) > $(2) 2>&1

check-cases:
	@mkdir -p $(CASES_CHECK_DIR)
	@$(call cases_check,tests/cases,$(CASES_CHECK_DIR)/cases.txt) || { cat $(CASES_CHECK_DIR)/cases.txt; exit 1; }
	@cat $(CASES_CHECK_DIR)/cases.txt

# $(call cases_expect_fail,cases,log,line): the check must fail and print a line that starts
# with "FAIL  line"
define cases_expect_fail
	@if $(call cases_check,$(1),$(2)); then \
		cat $(2); echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  $(3)" $(2) || { cat $(2); echo "check failed without \"FAIL  $(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

# A copy of the cases in which the registers run's read of 0x8C, next to ERROR_SNAPSHOT, expects
# no PSLVERR, and a copy without a snapshot file
check-cases-faults:
	rm -rf $(CASES_BROKEN_DIR)
	mkdir -p $(CASES_BROKEN_DIR)/changed $(CASES_BROKEN_DIR)/missing
	cp tests/cases/*.hex $(CASES_BROKEN_DIR)/changed/
	sed -i '44s/^ffffffff10000000008c00004$$/ffffffff00000000008c00004/' $(CASES_BROKEN_DIR)/changed/registers_items.hex
	test "$$(diff tests/cases/registers_items.hex $(CASES_BROKEN_DIR)/changed/registers_items.hex | grep -c '^>')" -eq 1
	$(call cases_expect_fail,$(CASES_BROKEN_DIR)/changed,$(CASES_BROKEN_DIR)/changed.txt,.*/changed/registers_items.hex:44: )
	cp tests/cases/*.hex $(CASES_BROKEN_DIR)/missing/
	rm $(CASES_BROKEN_DIR)/missing/rings_snaps.hex
	$(call cases_expect_fail,$(CASES_BROKEN_DIR)/missing,$(CASES_BROKEN_DIR)/missing.txt,.*/missing/rings_snaps.hex: missing)
