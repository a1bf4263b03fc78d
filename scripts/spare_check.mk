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

# A top after a metal-only ECO. The spares that the ECO lists as used count as functional cells,
# every other spare must still be as the spares stage left it, and the reach is taken to the unused
# spares alone.
SPARE_ECO_BROKEN_DIR := $(SPARE_CHECK_DIR)/broken_eco
SPARE_ECO_CHECK = $(SPARE_CHECK) --level ce_top --settings flow/top/settings.tcl

.PHONY: check-spares-eco-faults

# $(call spare_eco_expect_fail,copy,list,log,line): as spare_expect_fail, on a copy of release 1.3's
# top with its list of used spares
define spare_eco_expect_fail
	@if $(SPARE_ECO_CHECK) --def $(strip $(1)).def --netlist $(strip $(1)).v --used-spares $(strip $(2)) > $(strip $(3)) 2>&1; then \
		cat $(strip $(3)); echo "check passed on a broken input: $(strip $(3))"; exit 1; fi
	@grep -q "^FAIL  $(strip $(4))" $(strip $(3)) || { cat $(strip $(3)); echo "check failed without \"FAIL  $(strip $(4))\": $(strip $(3))"; exit 1; }
	@grep -q "^PASS  netlist: " $(strip $(3)) || { cat $(strip $(3)); echo "the broken copy's netlist and DEF disagree: $(strip $(3))"; exit 1; }
	@echo "failed as expected: $(strip $(3))"
	@grep "^FAIL" $(strip $(3))
endef

# Copies of release 1.3's final top with spare_g20_inv0 spliced in front of a functional input, as
# an ECO would: as listed, where the check must pass; with spare_g22_buf0 listed but left tied; with
# spare_g21_inv0 spliced in too but left off the list; and with the list naming the wrong net
check-spares-eco-faults:
	rm -rf $(SPARE_ECO_BROKEN_DIR)
	mkdir -p $(SPARE_ECO_BROKEN_DIR)
	$(PYTHON) tests/cases/break_spares.py --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/final.v \
		--out $(SPARE_ECO_BROKEN_DIR)/used --use-spare spare_g20_inv0 --used-list $(SPARE_ECO_BROKEN_DIR)/used.txt
	$(SPARE_ECO_CHECK) --def $(SPARE_ECO_BROKEN_DIR)/used.def --netlist $(SPARE_ECO_BROKEN_DIR)/used.v \
		--used-spares $(SPARE_ECO_BROKEN_DIR)/used.txt > $(SPARE_ECO_BROKEN_DIR)/used.log \
		|| { cat $(SPARE_ECO_BROKEN_DIR)/used.log; echo "check failed on the test ECO as listed"; exit 1; }
	grep "^PASS  used spares: 1 listed" $(SPARE_ECO_BROKEN_DIR)/used.log
	$(PYTHON) tests/cases/break_spares.py --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/final.v \
		--out $(SPARE_ECO_BROKEN_DIR)/listed_tied --use-spare spare_g20_inv0 --list-tied spare_g22_buf0 \
		--used-list $(SPARE_ECO_BROKEN_DIR)/listed_tied.txt
	$(call spare_eco_expect_fail,$(SPARE_ECO_BROKEN_DIR)/listed_tied,$(SPARE_ECO_BROKEN_DIR)/listed_tied.txt,\
		$(SPARE_ECO_BROKEN_DIR)/listed_tied.log,used spares: .*spare_g22_buf0 is listed as used but its A still on tie)
	$(PYTHON) tests/cases/break_spares.py --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/final.v \
		--out $(SPARE_ECO_BROKEN_DIR)/unlisted --use-spare spare_g20_inv0 --use-spare spare_g21_inv0 \
		--leave-out spare_g21_inv0 --used-list $(SPARE_ECO_BROKEN_DIR)/unlisted.txt
	$(call spare_eco_expect_fail,$(SPARE_ECO_BROKEN_DIR)/unlisted,$(SPARE_ECO_BROKEN_DIR)/unlisted.txt,\
		$(SPARE_ECO_BROKEN_DIR)/unlisted.log,gate inputs: .*spare_g21_inv0 A is on )
	sed 's/^\(spare_g20_inv0\t[^\t]*\t\)A=[^,]*,/\1A=spare_g20_low,/' $(SPARE_ECO_BROKEN_DIR)/used.txt \
		> $(SPARE_ECO_BROKEN_DIR)/wrong_net.txt
	! cmp -s $(SPARE_ECO_BROKEN_DIR)/used.txt $(SPARE_ECO_BROKEN_DIR)/wrong_net.txt
	$(call spare_eco_expect_fail,$(SPARE_ECO_BROKEN_DIR)/used,$(SPARE_ECO_BROKEN_DIR)/wrong_net.txt,\
		$(SPARE_ECO_BROKEN_DIR)/wrong_net.log,used spares: .*spare_g20_inv0 A is on [^ ]*. the list says spare_g20_low)
