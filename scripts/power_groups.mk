# Power of each level at TT on the workload, split by kind of cell

POWER_DIR := $(BUILD)/power_groups
POWER_BROKEN_DIR := $(POWER_DIR)/broken
POWER_SIGNOFF := $(BUILD)/signoff
POWER_PLATFORM := $(BUILD)/platform/asap7
POWER_STD_LEF := $(foreach vt,R L SL,--lef $(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The final netlist, parasitics and activity of each level's sign-off run, the synthesized netlist,
# which tells the cells that layout added, and the views' pins, which trace the cells that serve
# only the spares
POWER_SLICE := --level ce_slice --synth $(BUILD)/ce_slice/synth.v --netlist $(POWER_SIGNOFF)/ce_slice/layout/final.v \
	--spef $(POWER_SIGNOFF)/ce_slice/parasitics/TT.spef --activity $(POWER_SIGNOFF)/ce_slice/activity/activity.tcl \
	--sdc constraints/ce_slice_func.sdc --config signoff/ce_slice.toml --platform $(POWER_PLATFORM) \
	--liberty $(POWER_PLATFORM)/lib/NLDM/fakeram_256x64.lib --work $(POWER_DIR) \
	$(POWER_STD_LEF) --lef $(POWER_PLATFORM)/lef/fakeram_256x64.lef
# The released top's run and configuration; cells of an ECO on it count as other logic.
POWER_TOP_RUN := $(POWER_SIGNOFF)/$(RELEASE_TOP_SIGNOFF)
POWER_TOP_CONFIG ?= signoff/$(RELEASE_TOP_SIGNOFF).toml
POWER_TOP := --level ce_top --synth $(TOP_DIR)/synth.v --netlist $(POWER_TOP_RUN)/layout/final.v \
	--spef $(POWER_TOP_RUN)/parasitics/TT.spef --activity $(POWER_TOP_RUN)/activity/activity.tcl \
	--sdc constraints/ce_top_func.sdc --config $(POWER_TOP_CONFIG) --platform $(POWER_PLATFORM) \
	--liberty $(POWER_PLATFORM)/lib/NLDM/fakeram7_64x256.lib --liberty $(BUILD)/ce_slice/views/ce_slice_TT.lib \
	--block ce_slice=$(POWER_DIR)/ce_slice.txt --work $(POWER_DIR) \
	$(if $(wildcard $(RELEASE_TOP_DIR)/used_spares.txt),--used-spares $(RELEASE_TOP_DIR)/used_spares.txt) \
	$(POWER_STD_LEF) --lef $(POWER_PLATFORM)/lef/fakeram7_64x256.lef --lef $(BUILD)/ce_slice/views/ce_slice.lef

.PHONY: power-groups power-groups-faults

# Like the count checks, this names no layout file as a prerequisite and needs both sign-off runs.
# The top counts each slice at the slice's own total.
power-groups:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_groups.py $(POWER_SLICE) --report $(POWER_DIR)/ce_slice.txt
	$(PYTHON) scripts/power_groups.py $(POWER_TOP) --report $(POWER_DIR)/ce_top.txt

# The slice's activity cut to its first quarter, which leaves most output pins at the timer's default
power-groups-faults:
	@mkdir -p $(POWER_BROKEN_DIR)
	lines=$$(wc -l < $(POWER_SIGNOFF)/ce_slice/activity/activity.tcl); \
	head -n $$((lines / 4)) $(POWER_SIGNOFF)/ce_slice/activity/activity.tcl > $(POWER_BROKEN_DIR)/activity_quarter.tcl; \
	tail -n 6 $(POWER_SIGNOFF)/ce_slice/activity/activity.tcl | grep -v '^set "::so::activity' >> $(POWER_BROKEN_DIR)/activity_quarter.tcl
	@if $(PYTHON) scripts/power_groups.py $(POWER_SLICE) --activity $(POWER_BROKEN_DIR)/activity_quarter.tcl \
		--work $(POWER_BROKEN_DIR) > $(POWER_BROKEN_DIR)/activity_quarter.txt 2>&1; then \
		echo "split passed on a broken input: $(POWER_BROKEN_DIR)/activity_quarter.txt"; exit 1; fi
	@grep -q "^FAIL  ce_slice: only [0-9.]*% of the standard-cell output pins have the workload's activity" \
		$(POWER_BROKEN_DIR)/activity_quarter.txt \
		|| { tail -5 $(POWER_BROKEN_DIR)/activity_quarter.txt; echo "split failed for another reason"; exit 1; }
	@echo "failed as expected: $(POWER_BROKEN_DIR)/activity_quarter.txt"
	@grep "^FAIL" $(POWER_BROKEN_DIR)/activity_quarter.txt
