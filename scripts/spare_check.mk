# Spare cells of each level's final layout and netlist against the level's plan

SPARE_CHECK_DIR := $(BUILD)/checks/spares
SPARE_BROKEN_DIR := $(SPARE_CHECK_DIR)/broken
SPARE_CHECK := $(PYTHON) scripts/spare_check.py --lef-dir $(PLATFORM_DIR)/lef

.PHONY: check-spares-slice check-spares-top check-spares-faults

# The spares belong to the base layers, so the top is checked in the folder that the flow lays
# it out in. Like the count checks, these targets name no layout file as a prerequisite, so that
# a check never starts a layout run, and they fail when a file is missing.
check-spares-slice:
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --level ce_slice --def $(SLICE_DIR)/final.def --netlist $(SLICE_DIR)/final.v \
		--settings flow/slice/settings.tcl --report $(SPARE_CHECK_DIR)/ce_slice.txt

check-spares-top:
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --level ce_top --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/final.v \
		--settings flow/top/settings.tcl --report $(SPARE_CHECK_DIR)/ce_top.txt

# $(call spare_expect_fail,copy,log,line): the check must fail on the slice's broken copy, print a
# line that matches "FAIL  line", and find the copy's netlist and DEF in agreement, so that the
# failure is the fault's and not the copy's
define spare_expect_fail
	@if $(SPARE_CHECK) --level ce_slice --def $(1).def --netlist $(1).v --settings flow/slice/settings.tcl \
		> $(2) 2>&1; then cat $(2); echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  $(strip $(3))" $(2) || { cat $(2); echo "check failed without \"FAIL  $(strip $(3))\": $(2)"; exit 1; }
	@grep -q "^PASS  netlist: " $(2) || { cat $(2); echo "the broken copy's netlist and DEF disagree: $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

# A copy of the final slice without group 7, whose two flops are taken out of their chains, and
# one in which spare_g03_flop1 takes its data from the functional net of the nearest register
check-spares-faults:
	rm -rf $(SPARE_BROKEN_DIR)
	mkdir -p $(SPARE_BROKEN_DIR)
	$(PYTHON) tests/cases/break_spares.py --def $(SLICE_DIR)/final.def --netlist $(SLICE_DIR)/final.v \
		--out $(SPARE_BROKEN_DIR)/ce_slice_no_group --remove-group 7
	$(call spare_expect_fail,$(SPARE_BROKEN_DIR)/ce_slice_no_group,$(SPARE_BROKEN_DIR)/no_group.txt,\
		groups: .*missing spare_g07)
	$(PYTHON) tests/cases/break_spares.py --def $(SLICE_DIR)/final.def --netlist $(SLICE_DIR)/final.v \
		--out $(SPARE_BROKEN_DIR)/ce_slice_flop_data --flop-data spare_g03_flop1
	$(call spare_expect_fail,$(SPARE_BROKEN_DIR)/ce_slice_flop_data,$(SPARE_BROKEN_DIR)/flop_data.txt,\
		flop data: 1 of .* spare_g03_flop1 D on )
