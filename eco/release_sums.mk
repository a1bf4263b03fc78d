# Release 1.3's final layouts and netlists against the sums in its record

RELEASE_SUMS_DIR := $(BUILD)/checks_release_sums
RELEASE_SUMS_BROKEN_DIR := $(RELEASE_SUMS_DIR)/broken
RELEASE_1_3_SUMS := runs/release_1_3.sha256
RELEASE_1_3_FILES := ce_slice/final.gds ce_slice/final.def ce_slice/final.v \
	ce_top/final.gds ce_top/final.def ce_top/final.v
RELEASE_SUMS := $(PYTHON) scripts/release_sums.py

# Where the committed sums come from. Run this only on a build of release 1.3's own commit.
RELEASE_SUMS_FROM ?= $(BUILD)
RELEASE_SUMS_ORIGIN ?= a build of commit 08ac9a8 into an empty build folder

.PHONY: release-sums check-release-1-3-sums check-release-1-3-sums-faults

release-sums:
	$(RELEASE_SUMS) write --sums $(RELEASE_1_3_SUMS) --build $(RELEASE_SUMS_FROM) --release "release 1.3" \
		--origin "$(RELEASE_SUMS_ORIGIN)" $(RELEASE_1_3_FILES)

# Release 1.3's top is the ECO's start, so the head must rebuild it and the slice byte for byte.
# Like the count checks, this names no layout file as a prerequisite and fails when one is missing.
check-release-1-3-sums:
	@mkdir -p $(RELEASE_SUMS_DIR)
	@$(RELEASE_SUMS) check --sums $(RELEASE_1_3_SUMS) --build $(BUILD) $(RELEASE_1_3_FILES) \
		> $(RELEASE_SUMS_DIR)/release_1_3.txt || { cat $(RELEASE_SUMS_DIR)/release_1_3.txt; exit 1; }
	@cat $(RELEASE_SUMS_DIR)/release_1_3.txt

# $(call sums_expect_fail,sums,build,log,line): the check must exit non-zero and print the line
define sums_expect_fail
	@if $(RELEASE_SUMS) check --sums $(1) --build $(2) $(RELEASE_1_3_FILES) > $(3) 2>&1; then \
		cat $(3); echo "check passed on a broken input: $(3)"; exit 1; fi
	@grep -q "^FAIL  $(4)" $(3) || { cat $(3); echo "check failed without \"FAIL  $(4)\": $(3)"; exit 1; }
	@echo "failed as expected: $(3)"
	@grep "^FAIL" $(3)
endef

# A build whose top DEF differs in one byte of its header, sums without the slice's netlist, and a
# build without the top's GDS
check-release-1-3-sums-faults:
	rm -rf $(RELEASE_SUMS_BROKEN_DIR)
	mkdir -p $(RELEASE_SUMS_BROKEN_DIR)/build/ce_slice $(RELEASE_SUMS_BROKEN_DIR)/build/ce_top
	for name in $(filter-out ce_top/final.def,$(RELEASE_1_3_FILES)); do \
		ln -s $(abspath $(BUILD))/$$name $(RELEASE_SUMS_BROKEN_DIR)/build/$$name || exit 1; done
	sed '1s/^./X/' $(BUILD)/ce_top/final.def > $(RELEASE_SUMS_BROKEN_DIR)/build/ce_top/final.def
	test "$$(cmp -l $(BUILD)/ce_top/final.def $(RELEASE_SUMS_BROKEN_DIR)/build/ce_top/final.def | wc -l)" -eq 1
	$(call sums_expect_fail,$(RELEASE_1_3_SUMS),$(RELEASE_SUMS_BROKEN_DIR)/build,$(RELEASE_SUMS_BROKEN_DIR)/changed_byte.txt,ce_top/final.def: .* has the sum)
	grep -v '  ce_slice/final.v$$' $(RELEASE_1_3_SUMS) > $(RELEASE_SUMS_BROKEN_DIR)/no_netlist.sha256
	$(call sums_expect_fail,$(RELEASE_SUMS_BROKEN_DIR)/no_netlist.sha256,$(BUILD),$(RELEASE_SUMS_BROKEN_DIR)/no_netlist_sum.txt,ce_slice/final.v: no sum)
	rm $(RELEASE_SUMS_BROKEN_DIR)/build/ce_top/final.gds
	$(call sums_expect_fail,$(RELEASE_1_3_SUMS),$(RELEASE_SUMS_BROKEN_DIR)/build,$(RELEASE_SUMS_BROKEN_DIR)/no_gds.txt,ce_top/final.gds: cannot read)
