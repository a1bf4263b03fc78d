# The slice's final GDS and netlist against release 1.1's sums

SLICE_IDENTITY_DIR := $(BUILD)/checks_slice
SLICE_IDENTITY_BROKEN_DIR := $(SLICE_IDENTITY_DIR)/broken
SLICE_IDENTITY_RECORD := runs/release_1_1.rst
SLICE_IDENTITY := $(PYTHON) scripts/slice_identity.py --section "Slice files"
SLICE_IDENTITY_FILES := ce_slice/final.gds ce_slice/final.v

.PHONY: check-slice-identity check-slice-identity-faults

# Like the count checks, this names no layout file as a prerequisite and fails when one is missing.
check-slice-identity:
	@mkdir -p $(SLICE_IDENTITY_DIR)
	@$(SLICE_IDENTITY) --record $(SLICE_IDENTITY_RECORD) --build $(BUILD) $(SLICE_IDENTITY_FILES) \
		> $(SLICE_IDENTITY_DIR)/slice_identity.txt || { cat $(SLICE_IDENTITY_DIR)/slice_identity.txt; exit 1; }
	@cat $(SLICE_IDENTITY_DIR)/slice_identity.txt

# $(call identity_expect_fail,record,build,log,line): the check must exit non-zero and print the line
define identity_expect_fail
	@if $(SLICE_IDENTITY) --record $(1) --build $(2) $(SLICE_IDENTITY_FILES) > $(3) 2>&1; then \
		cat $(3); echo "check passed on a broken input: $(3)"; exit 1; fi
	@grep -q "^FAIL  $(4)" $(3) || { cat $(3); echo "check failed without \"FAIL  $(4)\": $(3)"; exit 1; }
	@echo "failed as expected: $(3)"
	@grep "^FAIL" $(3)
endef

# A build whose netlist differs in its first byte, and a record without the netlist's sum
check-slice-identity-faults:
	rm -rf $(SLICE_IDENTITY_BROKEN_DIR)
	mkdir -p $(SLICE_IDENTITY_BROKEN_DIR)/build/ce_slice
	ln -s $(abspath $(BUILD))/ce_slice/final.gds $(SLICE_IDENTITY_BROKEN_DIR)/build/ce_slice/final.gds
	sed '1s/^./X/' $(BUILD)/ce_slice/final.v > $(SLICE_IDENTITY_BROKEN_DIR)/build/ce_slice/final.v
	test "$$(cmp -l $(BUILD)/ce_slice/final.v $(SLICE_IDENTITY_BROKEN_DIR)/build/ce_slice/final.v | wc -l)" -eq 1
	$(call identity_expect_fail,$(SLICE_IDENTITY_RECORD),$(SLICE_IDENTITY_BROKEN_DIR)/build,$(SLICE_IDENTITY_BROKEN_DIR)/changed_byte.txt,ce_slice/final.v: .* has the sum)
	grep -v '  ce_slice/final.v$$' $(SLICE_IDENTITY_RECORD) > $(SLICE_IDENTITY_BROKEN_DIR)/record_no_netlist.rst
	$(call identity_expect_fail,$(SLICE_IDENTITY_BROKEN_DIR)/record_no_netlist.rst,$(BUILD),$(SLICE_IDENTITY_BROKEN_DIR)/no_netlist_sum.txt,ce_slice/final.v: no sum)
