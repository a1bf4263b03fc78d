# SLVT share, withdrawn macro and staging capacity of the final layouts

COUNT_DIR := $(BUILD)/checks_count
COUNT_BROKEN_DIR := $(COUNT_DIR)/broken
COUNT_SLICE := $(BUILD)/ce_slice/final
COUNT_TOP := $(RELEASE_TOP_DIR)/final
COUNT_PLATFORM := $(BUILD)/platform/asap7

.PHONY: check-vt check-capacity count-checks-faults

# These targets name no layout file as a prerequisite, so that a check never starts a layout run.
# They read the final netlists as they stand and fail when one is missing.
check-vt:
	@mkdir -p $(COUNT_DIR)
	$(PYTHON) scripts/vt_share.py $(COUNT_SLICE).v $(COUNT_TOP).v --report $(COUNT_DIR)/vt_share.txt

check-capacity:
	@mkdir -p $(COUNT_DIR)
	$(PYTHON) scripts/capacity_check.py --platform $(COUNT_PLATFORM) --slice $(COUNT_SLICE).v --top $(COUNT_TOP).v \
		--def $(COUNT_SLICE).def --def $(COUNT_TOP).def --report $(COUNT_DIR)/capacity.txt

# $(call expect_count_fail,command,log,line[,second line]): the command must exit non-zero and
# print each given line after "FAIL  " at the start of a line
define expect_count_fail
	@if $(1) > $(2) 2>&1; then echo "check passed on a broken input: $(2)"; exit 1; fi
	@for want in "$(3)" $(if $(4),"$(4)"); do \
		awk -v want="FAIL  $$want" 'index($$0, want) == 1 { found = 1 } END { exit !found }' $(2) \
			|| { tail -20 $(2); echo "check failed without \"FAIL  $$want\": $(2)"; exit 1; }; \
	done
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

count-checks-faults:
	@mkdir -p $(COUNT_BROKEN_DIR)

# SLVT above its share, and a flavour outside RVT, LVT and SLVT
	$(PYTHON) tests/cases/break_count.py --netlist $(COUNT_SLICE).v --out $(COUNT_BROKEN_DIR)/ce_slice_slvt.v \
		--slvt-share 0.3
	$(call expect_count_fail,$(PYTHON) scripts/vt_share.py $(COUNT_BROKEN_DIR)/ce_slice_slvt.v $(COUNT_TOP).v,$(COUNT_BROKEN_DIR)/vt_slvt.txt,ce_slice: SLVT)
	$(PYTHON) tests/cases/break_count.py --netlist $(COUNT_SLICE).v --out $(COUNT_BROKEN_DIR)/ce_slice_sram_flavour.v \
		--unknown-flavour 10
	$(call expect_count_fail,$(PYTHON) scripts/vt_share.py $(COUNT_BROKEN_DIR)/ce_slice_sram_flavour.v $(COUNT_TOP).v,$(COUNT_BROKEN_DIR)/vt_flavour.txt,ce_slice: 10 instances of a master that is not an RVT)

# A withdrawn macro in a slice, and a top that has lost a slice
	$(PYTHON) tests/cases/break_count.py --netlist $(COUNT_SLICE).v --out $(COUNT_BROKEN_DIR)/ce_slice_256x128.v \
		--withdrawn-macro
	$(call expect_count_fail,$(PYTHON) scripts/capacity_check.py --platform $(COUNT_PLATFORM) --slice $(COUNT_BROKEN_DIR)/ce_slice_256x128.v --top $(COUNT_TOP).v,$(COUNT_BROKEN_DIR)/capacity_256x128.txt,256x128 instance)
	$(PYTHON) tests/cases/break_count.py --netlist $(COUNT_TOP).v --out $(COUNT_BROKEN_DIR)/ce_top_three_slices.v \
		--remove-instance u_slice3
	$(call expect_count_fail,$(PYTHON) scripts/capacity_check.py --platform $(COUNT_PLATFORM) --slice $(COUNT_SLICE).v --top $(COUNT_BROKEN_DIR)/ce_top_three_slices.v --def $(COUNT_TOP).def,$(COUNT_BROKEN_DIR)/capacity_three_slices.txt,staging capacity 24576 bytes,ce_top: the macros and blocks of the DEF and the netlist differ)

# A platform without the staging macro's views and with a 256x128 view
	rm -rf $(COUNT_BROKEN_DIR)/platform
	$(PYTHON) tests/cases/break_count.py --platform $(COUNT_PLATFORM) --out $(COUNT_BROKEN_DIR)/platform \
		--without-macro fakeram_256x64 --withdrawn-view lef/fakeram_512x8.lef
	$(call expect_count_fail,$(PYTHON) scripts/capacity_check.py --platform $(COUNT_BROKEN_DIR)/platform --slice $(COUNT_SLICE).v --top $(COUNT_TOP).v,$(COUNT_BROKEN_DIR)/capacity_platform.txt,cannot read the size of fakeram_256x64,the platform still holds a 256x128 view)
