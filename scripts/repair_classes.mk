# The top's repair cells by class: setup repair by the path it serves, hold buffers of port paths by port

REPAIR_CLASS_DIR := $(BUILD)/repair_classes
REPAIR_CLASS_BROKEN_DIR := $(REPAIR_CLASS_DIR)/broken
# The released top's final netlist and its extraction, which the top's own flow keeps in eco.spef
REPAIR_CLASS_NETLIST ?= $(RELEASE_TOP_DIR)/final.v
REPAIR_CLASS_SPEF ?= $(RELEASE_TOP_DIR)/eco.spef
REPAIR_CLASS_LEF := $(BUILD)/platform/asap7/lef
REPAIR_CLASS_ARGS := $(foreach vt,R L SL,--lef $(REPAIR_CLASS_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(REPAIR_CLASS_LEF)/fakeram7_64x256.lef --lef $(BUILD)/ce_slice/views/ce_slice.lef \
	--platform $(BUILD)/platform/asap7 --block-liberty "$(BUILD)/ce_slice/views/ce_slice_{corner}.lib"

.PHONY: repair-classes repair-classes-faults

# Like the cell counts, this names no layout file as a prerequisite and fails when one is missing.
# The netlist and the parasitics must come from one run.
repair-classes:
	@mkdir -p $(REPAIR_CLASS_DIR)
	$(PYTHON) scripts/repair_classes.py --final $(REPAIR_CLASS_NETLIST) --spef $(REPAIR_CLASS_SPEF) $(REPAIR_CLASS_ARGS) \
		--work $(REPAIR_CLASS_DIR)/work --report $(REPAIR_CLASS_DIR)/ce_top.txt

# $(call expect_class_fail,arguments,log,text): the count must exit non-zero and print the text after "FAIL  "
define expect_class_fail
	@if $(PYTHON) scripts/repair_classes.py $(1) > $(2) 2>&1; then echo "count passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  .*$(3)" $(2) || { tail -5 $(2); echo "count failed without \"$(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

# A repair buffer of a master that no view holds, and parasitics that are missing
repair-classes-faults:
	@mkdir -p $(REPAIR_CLASS_BROKEN_DIR)
	sed '0,/^ BUFx2_ASAP7_75t_R rebuffer/s//  NOSUCHx2_ASAP7_75t_R rebuffer/' $(REPAIR_CLASS_NETLIST) \
		> $(REPAIR_CLASS_BROKEN_DIR)/ce_top_unknown.v
	grep -q '^ *NOSUCHx2_ASAP7_75t_R rebuffer' $(REPAIR_CLASS_BROKEN_DIR)/ce_top_unknown.v
	$(call expect_class_fail,--final $(REPAIR_CLASS_BROKEN_DIR)/ce_top_unknown.v --spef $(REPAIR_CLASS_SPEF) $(REPAIR_CLASS_ARGS),$(REPAIR_CLASS_BROKEN_DIR)/unknown.txt,no LEF view of NOSUCHx2_ASAP7_75t_R)
	$(call expect_class_fail,--final $(REPAIR_CLASS_NETLIST) --spef $(REPAIR_CLASS_BROKEN_DIR)/missing.spef $(REPAIR_CLASS_ARGS),$(REPAIR_CLASS_BROKEN_DIR)/missing.txt,missing file: .*missing.spef)
