# Clock arrival on release 1.4's ECO'd top against release 1.3's top, flat, at every corner

# Both tops are timed on the flow's own extraction (the top stage's eco.spef, and the ECO's
# final.spef from the same command), with the slices on the slice's route.spef, so that only the
# layouts differ between the two sides. Sign-off's parasitics of release 1.3's top are not built
# at the head.
CLOCK_ECO_DIR := $(abspath $(BUILD))/checks/clock_insertion_eco
CLOCK_ECO := $(PYTHON) scripts/clock_insertion.py --platform $(abspath $(BUILD))/platform/asap7 --levels compare \
	--block-netlist $(abspath $(SLICE_DIR))/final.v --block-spef $(abspath $(SLICE_DIR))/route.spef \
	--start-netlist $(abspath $(TOP_DIR))/final.v --start-spef $(abspath $(TOP_DIR))/eco.spef

.PHONY: clock-insertion-eco clock-insertion-eco-faults

# Like the count checks, this names no layout file as a prerequisite and fails when one is missing.
clock-insertion-eco: $(BUILD)/platform/pruned
	$(CLOCK_ECO) --jobs $(FLAT_JOBS) --eco-netlist $(abspath $(ECO_DIR))/final.v --eco-spef $(abspath $(ECO_DIR))/final.spef \
		--out $(FLAT_CHECK_DIR)/clock_insertion_eco.txt

# $(call clock_eco_expect_fail,arguments,log,line): the comparison must fail and print the line
define clock_eco_expect_fail
	@if $(CLOCK_ECO) $(1) > $(strip $(2)) 2>&1; then tail -20 $(strip $(2)); echo "check passed on a broken input: $(strip $(2))"; exit 1; fi
	@grep -q "$(3)" $(strip $(2)) || { tail -20 $(strip $(2)); echo "check failed without \"$(3)\": $(strip $(2))"; exit 1; }
	@echo "failed as expected: $(strip $(2))"
	@grep "^FAIL" $(strip $(2))
endef

# Release 1.3's top against itself, with the grounded capacitance of the clock leaf net of one
# register made ten times larger on one side (about 40 fF more, seven times the coupling that the
# bound allows for). At SS only. A copy of the same parasitics under another writer's header must
# be refused before any session.
CLOCK_ECO_FAULT_REGISTER := u_regs.response_data_q[30]

clock-insertion-eco-faults: $(BUILD)/platform/pruned
	rm -rf $(CLOCK_ECO_DIR)/broken
	mkdir -p $(CLOCK_ECO_DIR)/broken
	net=$$(grep -F ' \$(CLOCK_ECO_FAULT_REGISTER)$$_' $(TOP_DIR)/final.v | sed -n 's/.*\.CLK(\([^)]*\)).*/\1/p'); \
	test -n "$$net" && \
	awk -v net="$$net" -v scale=10 ' \
		/^\*D_NET/ { names = 0; inside = ($$2 == id) } \
		/^\*NAME_MAP/ { names = 1 } \
		names && $$2 == net { id = $$1 } \
		inside && /^\*CAP/ { capacitance = 1; print; next } \
		/^\*(RES|END)/ { capacitance = 0 } \
		capacitance && NF == 3 { $$3 = $$3 * scale; changed++ } \
		{ print } \
		END { if (!changed) exit 1 }' $(TOP_DIR)/eco.spef > $(CLOCK_ECO_DIR)/broken/leaf_load.spef
	$(call clock_eco_expect_fail,--corners SS --jobs 2 --eco-netlist $(abspath $(TOP_DIR))/final.v \
		--eco-spef $(CLOCK_ECO_DIR)/broken/leaf_load.spef --out $(CLOCK_ECO_DIR)/broken/leaf_load.txt,\
		$(CLOCK_ECO_DIR)/broken/leaf_load.log,FAIL  compare SS: clk: [0-9]* of [0-9]* clock pins moved by more than 6.6 ps)
	sed '1,10s/^\*PROGRAM .*/*PROGRAM "another extractor"/' $(TOP_DIR)/eco.spef > $(CLOCK_ECO_DIR)/broken/other_writer.spef
	$(call clock_eco_expect_fail,--corners SS --jobs 1 --eco-netlist $(abspath $(TOP_DIR))/final.v \
		--eco-spef $(CLOCK_ECO_DIR)/broken/other_writer.spef --out $(CLOCK_ECO_DIR)/broken/other_writer.txt,\
		$(CLOCK_ECO_DIR)/broken/other_writer.log,FAIL  SS: the ECO'd top's SPEF was written by another extractor)
