# Release 1.4: the patched model's cases of the released runs against the committed ones

ECO_CASES_DIR := $(BUILD)/checks_eco_cases
ECO_CASES_BROKEN_DIR := $(ECO_CASES_DIR)/broken

.PHONY: check-eco-cases check-eco-cases-faults

# $(call eco_cases_check,patched cases,log)
eco_cases_check = $(PYTHON) scripts/eco_cases_check.py --patched $(1) > $(2) 2>&1

check-eco-cases: $(ECO_SRC)/patched
	@mkdir -p $(ECO_CASES_DIR)
	@$(call eco_cases_check,$(ECO_SRC)/tests/cases,$(ECO_CASES_DIR)/cases.txt) || { cat $(ECO_CASES_DIR)/cases.txt; exit 1; }
	@cat $(ECO_CASES_DIR)/cases.txt

# $(call eco_cases_expect_fail,patched cases,log,line): the check must fail and print a line that
# starts with "FAIL  line"
define eco_cases_expect_fail
	@if $(call eco_cases_check,$(1),$(2)); then \
		cat $(2); echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  $(3)" $(2) || { cat $(2); echo "check failed without \"FAIL  $(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

# Copies of the patched cases with one bit changed next to the allowed one: bit 29 of a read of
# ERROR_SNAPSHOT in the error_snapshot run, and bit 30 of a read of ERROR in the registers run
check-eco-cases-faults: $(ECO_SRC)/patched
	rm -rf $(ECO_CASES_BROKEN_DIR)
	mkdir -p $(ECO_CASES_BROKEN_DIR)/bit29 $(ECO_CASES_BROKEN_DIR)/error
	cp $(ECO_SRC)/tests/cases/*.hex $(ECO_CASES_BROKEN_DIR)/bit29/
	sed -i '550s/^ffffffff0c001000308800004$$/ffffffff0e001000308800004/' $(ECO_CASES_BROKEN_DIR)/bit29/error_snapshot_items.hex
	test "$$(diff $(ECO_SRC)/tests/cases/error_snapshot_items.hex $(ECO_CASES_BROKEN_DIR)/bit29/error_snapshot_items.hex | grep -c '^>')" -eq 1
	$(call eco_cases_expect_fail,$(ECO_CASES_BROKEN_DIR)/bit29,$(ECO_CASES_BROKEN_DIR)/bit29.txt,.*/bit29/error_snapshot_items.hex:550: )
	cp $(ECO_SRC)/tests/cases/*.hex $(ECO_CASES_BROKEN_DIR)/error/
	sed -i '28s/^fffffffb80000000008000004$$/fffffffb84000000008000004/' $(ECO_CASES_BROKEN_DIR)/error/registers_items.hex
	test "$$(diff $(ECO_SRC)/tests/cases/registers_items.hex $(ECO_CASES_BROKEN_DIR)/error/registers_items.hex | grep -c '^>')" -eq 1
	$(call eco_cases_expect_fail,$(ECO_CASES_BROKEN_DIR)/error,$(ECO_CASES_BROKEN_DIR)/error.txt,.*/error/registers_items.hex:28: )
