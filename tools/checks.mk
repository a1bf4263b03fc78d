# Scan flush and four-state reset check in the simulator (poppy)

SIMULATOR ?= poppy
CHECK_THREADS ?= 2
CHECK_DIR := $(BUILD)/checks
CHECK_SIM := $(SIMULATOR) sim -f FILES --top TOP --seed 1 -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
SLICE_MODELS := rtl/models/fakeram_256x64.sv rtl/models/ICGx1_ASAP7_75t_R.sv
TOP_MODELS := $(wildcard rtl/models/*.sv)

.PHONY: scan-flush-slice scan-flush-top reset-check reset-check-top-netlist scan-flush-faults reset-check-faults

# Netlists of the placed levels by default; sign-off runs the checks on the final ones, which for the
# top are the released top's.
CHECK_STAGE ?= place
CHECK_SLICE := $(BUILD)/ce_slice/$(CHECK_STAGE).v
CHECK_TOP := $(if $(filter final,$(CHECK_STAGE)),$(RELEASE_TOP_DIR),$(BUILD)/ce_top)/$(CHECK_STAGE).v
CHECK_SLICE_DONE := $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/ce_slice/final.def,$(BUILD)/ce_slice/place.odb)
CHECK_TOP_DONE := $(if $(filter final,$(CHECK_STAGE)),$(RELEASE_TOP_DIR)/final.def,$(BUILD)/ce_top/place.odb)

# Scan flush of every chain of a placed netlist
scan-flush-slice: $(CHECK_SLICE_DONE)
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECK_SLICE) --top ce_slice \
		--models $(SLICE_MODELS) --out $(CHECK_DIR)/scan_slice_$(CHECK_STAGE) --simulator "$(CHECK_SIM)"

# The slices' chains run through the slice's placed netlist, linked into the top's.
scan-flush-top: $(CHECK_TOP_DONE) $(CHECK_SLICE_DONE)
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECK_TOP) --top ce_top \
		--block $(CHECK_SLICE) --block-first 5 --models $(TOP_MODELS) --out $(CHECK_DIR)/scan_top_$(CHECK_STAGE) \
		--simulator "$(CHECK_SIM)"

# Reset from an all-X start, with the RTL's concurrent assertions on
reset-check: $(CHECK_SLICE_DONE)
	$(PYTHON) scripts/reset_check.py --level ce_top --models $(TOP_MODELS) \
		--sources rtl/slice/files.f rtl/top/files.f --out $(CHECK_DIR)/reset_top \
		--simulator "$(CHECK_SIM)"
	$(PYTHON) scripts/reset_check.py --level ce_slice --netlist $(CHECK_SLICE) \
		--models $(SLICE_MODELS) --out $(CHECK_DIR)/reset_slice_$(CHECK_STAGE) --simulator "$(CHECK_SIM)"

reset-check-top-netlist: $(CHECK_TOP_DONE) $(CHECK_SLICE_DONE)
	$(PYTHON) scripts/reset_check.py --level ce_top --netlist $(CHECK_TOP) \
		--block $(CHECK_SLICE) --models $(TOP_MODELS) --out $(CHECK_DIR)/reset_top_netlist_$(CHECK_STAGE) \
		--simulator "$(CHECK_SIM)"

# Each check run once on a copy with a known fault; the target passes only if the check
# fails on the line that names that fault.
BROKEN_DIR := $(CHECK_DIR)/broken

# $(call expect_fail,command,log,line): the command must fail and print the line
define expect_fail
	@mkdir -p $(BROKEN_DIR)
	@if $(1) > $(2) 2>&1; then echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "$(3)" $(2) || (tail -20 $(2); echo "check failed without \"$(3)\": $(2)"; exit 1)
	@grep "^FAIL" $(2)
endef

scan-flush-faults: $(BUILD)/ce_slice/place.odb
	$(PYTHON) tests/cases/break_netlist.py --netlist $(BUILD)/ce_slice/place.v \
		--out $(BROKEN_DIR)/ce_slice_swapped.v --swap-scan-inputs 100 1000
	$(call expect_fail,$(PYTHON) scripts/scan_flush.py --netlist $(BROKEN_DIR)/ce_slice_swapped.v --top ce_slice \
		--models $(SLICE_MODELS) --out $(BROKEN_DIR)/scan_swapped --simulator "$(CHECK_SIM)",$(BROKEN_DIR)/scan_swapped.txt,FAIL  flops on no chain)
	$(PYTHON) tests/cases/break_netlist.py --netlist $(BUILD)/ce_slice/place.v \
		--out $(BROKEN_DIR)/ce_slice_tied.v --tie-scan-enable 500
	$(call expect_fail,$(PYTHON) scripts/scan_flush.py --netlist $(BROKEN_DIR)/ce_slice_tied.v --top ce_slice \
		--models $(SLICE_MODELS) --out $(BROKEN_DIR)/scan_tied --simulator "$(CHECK_SIM)",$(BROKEN_DIR)/scan_tied.txt,FAIL  chain)

reset-check-faults: $(BUILD)/ce_slice/place.odb
	rm -rf $(BROKEN_DIR)/rtl
	mkdir -p $(BROKEN_DIR)
	cp -r rtl $(BROKEN_DIR)/rtl
	patch -s -p1 -d $(BROKEN_DIR) < tests/cases/reset_check_no_error_reset.patch
	sed 's|^rtl/|$(BROKEN_DIR)/rtl/|' rtl/slice/files.f rtl/top/files.f > $(BROKEN_DIR)/files.f
	$(call expect_fail,$(PYTHON) scripts/reset_check.py --level ce_top --models $(TOP_MODELS) \
		--sources $(BROKEN_DIR)/files.f --out $(BROKEN_DIR)/reset_rtl --simulator "$(CHECK_SIM)",$(BROKEN_DIR)/reset_rtl.txt,FAIL  de_snap_error)
	$(PYTHON) tests/cases/break_netlist.py --netlist $(BUILD)/ce_slice/place.v --top ce_slice \
		--out $(BROKEN_DIR)/ce_slice_held.v --hold-output req_credit
	$(call expect_fail,$(PYTHON) scripts/reset_check.py --level ce_slice --netlist $(BROKEN_DIR)/ce_slice_held.v \
		--models $(SLICE_MODELS) --out $(BROKEN_DIR)/reset_netlist --simulator "$(CHECK_SIM)",$(BROKEN_DIR)/reset_netlist.txt,FAIL  req_credit)
