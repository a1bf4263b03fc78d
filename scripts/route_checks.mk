# Wires of the top before and after its ECO, net by net
# This is the ECO stage of the top's own flow (flow/top/eco.tcl), the timing repair on its routed
# database.

ROUTE_CHECK_DIR := $(BUILD)/checks_route
ROUTE_BROKEN_DIR := $(ROUTE_CHECK_DIR)/broken
ECO_ROUTED := $(BUILD)/ce_top/route.def
ECO_PATCHED := $(BUILD)/ce_top/eco.def
ECO_HELD := --held-nets 'fetch_*' --held-layers $(call setting,top,fetch_layers)

.PHONY: check-eco-routes eco-routes-faults

# No layout file is a prerequisite, so that the check never starts a layout run.
check-eco-routes:
	@mkdir -p $(ROUTE_CHECK_DIR)
	@$(PYTHON) scripts/compare_routes.py $(ECO_ROUTED) $(ECO_PATCHED) $(ECO_HELD) \
		--released $(BUILD)/ce_top/eco_released.txt --check > $(ROUTE_CHECK_DIR)/eco_routes.txt \
		|| { cat $(ROUTE_CHECK_DIR)/eco_routes.txt; exit 1; }
	@cat $(ROUTE_CHECK_DIR)/eco_routes.txt

# $(call route_expect_fail,broken DEF,log,line): the comparison with the routed DEF must fail
# and print the line
define route_expect_fail
	@if $(PYTHON) scripts/compare_routes.py $(ECO_ROUTED) $(1) $(ECO_HELD) --check > $(2) 2>&1; then \
		cat $(2); echo "check passed on a broken input: $(2)"; exit 1; fi
	@grep -qF "$(3)" $(2) || { cat $(2); echo "check failed without \"$(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "FAIL" $(2)
endef

# The routed DEF itself must pass, and each copy with one fault must fail on it.
eco-routes-faults:
	@mkdir -p $(ROUTE_BROKEN_DIR)
	$(PYTHON) scripts/compare_routes.py $(ECO_ROUTED) $(ECO_ROUTED) $(ECO_HELD) --check > $(ROUTE_BROKEN_DIR)/same.txt
	$(PYTHON) tests/cases/break_route.py --def $(ECO_ROUTED) --out $(ROUTE_BROKEN_DIR)/patch.def --patch-net _00106_
	$(call route_expect_fail,$(ROUTE_BROKEN_DIR)/patch.def,$(ROUTE_BROKEN_DIR)/patch.txt,1 untouched nets changed their wires)
	$(PYTHON) tests/cases/break_route.py --def $(ECO_ROUTED) --out $(ROUTE_BROKEN_DIR)/lower.def --lower-net 'fetch_in[200]'
	$(call route_expect_fail,$(ROUTE_BROKEN_DIR)/lower.def,$(ROUTE_BROKEN_DIR)/lower.txt,1 held nets left their layers)
	$(PYTHON) tests/cases/break_route.py --def $(ECO_ROUTED) --out $(ROUTE_BROKEN_DIR)/truncated.def --truncate
	$(call route_expect_fail,$(ROUTE_BROKEN_DIR)/truncated.def,$(ROUTE_BROKEN_DIR)/truncated.txt,no NETS section)
