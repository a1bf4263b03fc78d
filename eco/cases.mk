# Release 1.2's testbench cases, written by the patched reference model

ECO_CASES := tests/cases/release_1_2
ECO_CASES_CHECK_DIR := $(BUILD)/eco/cases_check
ECO_CASES_BROKEN_DIR := $(ECO_CASES_CHECK_DIR)/broken

.PHONY: eco-cases check-eco-cases check-eco-cases-faults

eco-cases: eco-src
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)

# $(call eco_cases_check,cases,log)
eco_cases_check = $(PYTHON) scripts/eco_cases_check.py --generator $(ECO_SRC)/model/gen_cases.py \
	--scratch $(ECO_CASES_CHECK_DIR)/generated --cases $(1) > $(2) 2>&1

check-eco-cases: eco-src
	@mkdir -p $(ECO_CASES_CHECK_DIR)
	@$(call eco_cases_check,$(ECO_CASES),$(ECO_CASES_CHECK_DIR)/eco_cases.txt) \
		|| { cat $(ECO_CASES_CHECK_DIR)/eco_cases.txt; exit 1; }
	@cat $(ECO_CASES_CHECK_DIR)/eco_cases.txt

# $(call eco_cases_expect_fail,cases,log,line): the check must fail and print a line that
# starts with "FAIL  line"
define eco_cases_expect_fail
	@if $(call eco_cases_check,$(1),$(2)); then \
		cat $(2); echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  $(3)" $(2) || { cat $(2); echo "check failed without \"$(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL  $(3)" $(2)
endef

# A copy in which the read of 0x8C in the registers run expects no PSLVERR, as if a
# neighbour of the new register had changed too, and a copy without a snapshot file
check-eco-cases-faults: eco-src
	rm -rf $(ECO_CASES_BROKEN_DIR)
	mkdir -p $(ECO_CASES_BROKEN_DIR)
	cp -r $(ECO_CASES) $(ECO_CASES_BROKEN_DIR)/neighbour
	sed -i '44s/^ffffffff10000000008c00004$$/ffffffff00000000008c00004/' \
		$(ECO_CASES_BROKEN_DIR)/neighbour/registers_items.hex
	! cmp -s $(ECO_CASES)/registers_items.hex $(ECO_CASES_BROKEN_DIR)/neighbour/registers_items.hex
	$(call eco_cases_expect_fail,$(ECO_CASES_BROKEN_DIR)/neighbour,$(ECO_CASES_BROKEN_DIR)/neighbour.txt,.*/registers_items.hex:44: )
	cp -r $(ECO_CASES) $(ECO_CASES_BROKEN_DIR)/no_snaps
	rm $(ECO_CASES_BROKEN_DIR)/no_snaps/rings_snaps.hex
	$(call eco_cases_expect_fail,$(ECO_CASES_BROKEN_DIR)/no_snaps,$(ECO_CASES_BROKEN_DIR)/no_snaps.txt,.*/no_snaps/rings_snaps.hex: missing)
