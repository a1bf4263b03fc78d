# The top's pin comparison on a broken copy of the released pins: one pin moved by a track

PIN_FAULT_DIR := $(BUILD)/checks/pin_faults

.PHONY: check-floorplan-pins-faults

check-floorplan-pins-faults:
	@mkdir -p $(PIN_FAULT_DIR)
	awk '$$1 == "pin" && !done { $$5 += 0.048; $$7 += 0.048; done = 1 } { print }' flow/top/released_pins.txt \
		> $(PIN_FAULT_DIR)/moved_pin.txt
	! cmp -s flow/top/released_pins.txt $(PIN_FAULT_DIR)/moved_pin.txt
	@if $(PYTHON) scripts/check_floorplan.py --level ce_top --settings flow/top/settings.tcl \
		--start $(TOP_DIR)/pdn.def --placed $(TOP_DIR)/pdn.def --lef-dir $(PLATFORM_DIR)/lef \
		--lef $(SLICE_VIEWS)/ce_slice.lef --pin-reference $(PIN_FAULT_DIR)/moved_pin.txt > $(PIN_FAULT_DIR)/moved_pin.log; then \
		cat $(PIN_FAULT_DIR)/moved_pin.log; echo "check passed on a moved pin"; exit 1; fi
	@grep "^MISS pins as released: 1 moved" $(PIN_FAULT_DIR)/moved_pin.log
