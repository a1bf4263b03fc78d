# Flat timing and clock insertion of the whole hierarchy, from each level's final netlist and SPEF

FLAT_JOBS ?= 3
FLAT_CHECK_DIR := $(BUILD)/checks
FLAT_BROKEN_DIR := $(abspath $(FLAT_CHECK_DIR))/broken_flat
# Each level's netlist and parasitics as its sign-off run wrote them, one SPEF a corner
FLAT_SIGNOFF := $(abspath $(BUILD))/signoff
SLICE_FINAL_V := $(FLAT_SIGNOFF)/ce_slice/layout/final.v
SLICE_FINAL_SPEF := $(FLAT_SIGNOFF)/ce_slice/parasitics/SS.spef
SLICE_CORNER_SPEF := $(FLAT_SIGNOFF)/ce_slice/parasitics/{corner}.spef
TOP_FINAL_V := $(FLAT_SIGNOFF)/$(RELEASE_TOP_SIGNOFF)/layout/final.v
TOP_FINAL_SPEF := $(FLAT_SIGNOFF)/$(RELEASE_TOP_SIGNOFF)/parasitics/SS.spef
TOP_CORNER_SPEF := $(FLAT_SIGNOFF)/$(RELEASE_TOP_SIGNOFF)/parasitics/{corner}.spef
FLAT_FILES := $(SLICE_FINAL_V) $(SLICE_FINAL_SPEF) $(TOP_FINAL_V) $(TOP_FINAL_SPEF) $(BUILD)/platform/pruned
FLAT_PLATFORM := --platform $(abspath $(BUILD))/platform/asap7 --jobs $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-faults clock-insertion clock-insertion-faults

flat-timing: $(FLAT_FILES)
	$(PYTHON) scripts/flat_timing.py $(FLAT_PLATFORM) --top-netlist $(TOP_FINAL_V) --top-spef "$(TOP_CORNER_SPEF)" \
		--block-netlist $(SLICE_FINAL_V) --block-spef "$(SLICE_CORNER_SPEF)" --out $(FLAT_CHECK_DIR)/flat_timing.txt

clock-insertion: $(FLAT_FILES)
	$(PYTHON) scripts/clock_insertion.py $(FLAT_PLATFORM) --top-netlist $(TOP_FINAL_V) --top-spef "$(TOP_CORNER_SPEF)" \
		--block-netlist $(SLICE_FINAL_V) --block-spef "$(SLICE_CORNER_SPEF)" --out $(FLAT_CHECK_DIR)/clock_insertion.txt

# Each check runs once, at the slow corner in the functional mode, on a copy with a known fault. The target passes
# only if the check fails on the line that names that fault.

# $(call flat_expect_fail,command,log,line): the command must fail and print the line
define flat_expect_fail
	@mkdir -p $(FLAT_BROKEN_DIR)
	@if $(1) > $(2) 2>&1; then echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -q "$(3)" $(2) || (tail -20 $(2); echo "check failed without \"$(3)\": $(2)"; exit 1)
	@grep "^FAIL" $(2)
endef

comma := ,
FLAT_ONE := $(PYTHON) scripts/flat_timing.py --platform $(abspath $(BUILD))/platform/asap7 --modes func --corners SS --jobs 1
FLAT_SLICE_SPEFS := $(FLAT_BROKEN_DIR)/spef/{instance}.spef
FLAT_NO_SPEF_LINE := FAIL  func SS: [1-9][0-9]* unannotated and [0-9]* partially unannotated nets$(comma) such as u_slice2/
FLAT_PERIOD_LINE := FAIL  func SS: register-to-register setup slack -
FLAT_UNKNOWN_LINE := FAIL  func SS: unlinked cell: .*NOSUCHx2_ASAP7_75t_R
FLAT_PORT_LINE := FAIL  func SS: input-port setup slack -[0-9.]* ps against the level's own reference
CLOCK_LATE_LINE := FAIL  ce_top SS: clk u_slice[0-3] port registers: .* ps from the mean

flat-timing-faults: $(FLAT_FILES)
	rm -rf $(FLAT_BROKEN_DIR)/spef $(FLAT_BROKEN_DIR)/constraints $(FLAT_BROKEN_DIR)/constraints_port
	mkdir -p $(FLAT_BROKEN_DIR)/spef
# The nets of u_slice2 left out: its SPEF keeps the header and the first net alone, since the reader takes no file
# without a net.
	for slice in u_slice0 u_slice1 u_slice3; do ln -sf $(abspath $(SLICE_FINAL_SPEF)) $(FLAT_BROKEN_DIR)/spef/$$slice.spef; done
	sed -n '1,/^\*END/p' $(SLICE_FINAL_SPEF) > $(FLAT_BROKEN_DIR)/spef/u_slice2.spef
	$(call flat_expect_fail,$(FLAT_ONE) --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF) \
		--block-netlist $(SLICE_FINAL_V) --block-spef "$(FLAT_SLICE_SPEFS)" --out $(FLAT_BROKEN_DIR)/flat_no_spef.txt,\
		$(FLAT_BROKEN_DIR)/flat_no_spef.log,$(FLAT_NO_SPEF_LINE))
# The core clock tightened from 943 to 800 ps in a copy of the constraints
	cp -r constraints $(FLAT_BROKEN_DIR)/constraints
	sed -i 's/^set clk_period 943$$/set clk_period 800/' $(FLAT_BROKEN_DIR)/constraints/ce_top_func.sdc
	grep -q '^set clk_period 800$$' $(FLAT_BROKEN_DIR)/constraints/ce_top_func.sdc
	$(call flat_expect_fail,$(FLAT_ONE) --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF) \
		--block-netlist $(SLICE_FINAL_V) --block-spef $(SLICE_FINAL_SPEF) --sdc-dir $(FLAT_BROKEN_DIR)/constraints \
		--out $(FLAT_BROKEN_DIR)/flat_period.txt,$(FLAT_BROKEN_DIR)/flat_period.log,$(FLAT_PERIOD_LINE))
# One buffer of the top renamed to a cell that no library holds
	sed '0,/^ BUFx2_ASAP7_75t_R /s// NOSUCHx2_ASAP7_75t_R /' $(TOP_FINAL_V) > $(FLAT_BROKEN_DIR)/ce_top_unknown.v
	grep -q '^ NOSUCHx2_ASAP7_75t_R ' $(FLAT_BROKEN_DIR)/ce_top_unknown.v
	$(call flat_expect_fail,$(FLAT_ONE) --top-netlist $(FLAT_BROKEN_DIR)/ce_top_unknown.v --top-spef $(TOP_FINAL_SPEF) \
		--block-netlist $(SLICE_FINAL_V) --block-spef $(SLICE_FINAL_SPEF) --out $(FLAT_BROKEN_DIR)/flat_unknown.txt,\
		$(FLAT_BROKEN_DIR)/flat_unknown.log,$(FLAT_UNKNOWN_LINE))

# The fetch bus's outside delay raised from 470 to 900 ps in a copy of the constraints, which only the port paths see
	cp -r constraints $(FLAT_BROKEN_DIR)/constraints_port
	sed -i 's/^port_budget $$core 470 {fetch_in\*} {fetch_out\*}$$/port_budget $$core 900 {fetch_in*} {fetch_out*}/' \
		$(FLAT_BROKEN_DIR)/constraints_port/ce_top_ports.tcl
	grep -q '^port_budget $$core 900 {fetch_in\*} {fetch_out\*}$$' $(FLAT_BROKEN_DIR)/constraints_port/ce_top_ports.tcl
	$(call flat_expect_fail,$(FLAT_ONE) --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF) \
		--block-netlist $(SLICE_FINAL_V) --block-spef $(SLICE_FINAL_SPEF) --sdc-dir $(FLAT_BROKEN_DIR)/constraints_port \
		--out $(FLAT_BROKEN_DIR)/flat_port.txt,$(FLAT_BROKEN_DIR)/flat_port.log,$(FLAT_PORT_LINE))

# The leaf clock net of one register on the write-stream input gets 100 times its resistance, which makes the port
# registers on that leaf late.
CLOCK_FAULT_REGISTER := u_ingress.req_data_q[0]

clock-insertion-faults: $(FLAT_FILES)
	mkdir -p $(FLAT_BROKEN_DIR)
	net=$$(grep -F ' \$(CLOCK_FAULT_REGISTER)$$' $(SLICE_FINAL_V) | sed -n 's/.*\.CLK(\([^)]*\)).*/\1/p'); \
	test -n "$$net" && \
	awk -v net="$$net" -v scale=100 ' \
		/^\*D_NET/ { names = 0; inside = ($$2 == id) } \
		/^\*NAME_MAP/ { names = 1 } \
		names && $$2 == net { id = $$1 } \
		inside && /^\*RES/ { resistance = 1; print; next } \
		/^\*END/ { resistance = 0 } \
		resistance && NF == 4 { $$4 = $$4 * scale; changed++ } \
		{ print } \
		END { if (!changed) exit 1 }' $(SLICE_FINAL_SPEF) > $(FLAT_BROKEN_DIR)/ce_slice_late_leaf.spef
	$(call flat_expect_fail,$(PYTHON) scripts/clock_insertion.py --platform $(abspath $(BUILD))/platform/asap7 --levels top \
		--corners SS --jobs 1 --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_FINAL_SPEF) --block-netlist $(SLICE_FINAL_V) \
		--block-spef $(FLAT_BROKEN_DIR)/ce_slice_late_leaf.spef --out $(FLAT_BROKEN_DIR)/clock_late_leaf.txt,\
		$(FLAT_BROKEN_DIR)/clock_late_leaf.log,$(CLOCK_LATE_LINE))
