# Warminster-CE build
# Each part of the flow keeps its own rules in an include below.

BUILD ?= build
THREADS ?= 8

.PHONY: all test model signoff clean

all: test

include $(wildcard tools/*.mk)
include $(wildcard scripts/*.mk)
include tb/bench.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/*

# Landing checks, each a target of its own so that .ci/run can count them
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-lock ci-function-top ci-function-slice ci-early-slice ci-early-top

CI_STEPS := ci-lock ci-function-top ci-function-slice ci-flow equivalence-slice scan-flush-slice reset-check ci-early-slice ci-early-top

ci: $(CI_STEPS)

ci-lock:
	$(SIGNOFF) lock

# The top's draw of mutants covers the slice's RTL too, in all four instances.
ci-function-top:
	$(SIGNOFF) run signoff/ce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ce_top.function

ci-function-slice:
	$(SIGNOFF) run signoff/ce_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/ce_slice.function

ci-early-slice: $(BUILD)/ce_slice/place.odb
	$(SIGNOFF) run signoff/ce_slice.toml --early $(BUILD)/ce_slice/place.def -j $(THREADS) --out $(CI_OUT)/ce_slice.early

ci-early-top: $(BUILD)/ce_top/synth.v abstract-slice
	$(SIGNOFF) run signoff/ce_top.toml --early $(BUILD)/ce_top/synth.v -j $(THREADS) --out $(CI_OUT)/ce_top.early

print-ci-steps:
	@echo $(CI_STEPS)

# Sign-off: both levels to GDS, the command on each (the slice first, whose run the top's
# levels check reads), then the project's own checks on the final netlists. Every part runs
# even when an earlier one fails, and the target fails if any did.
OWN_CHECKS := check-floorplan-slice check-floorplan-top scan-flush-slice scan-flush-top reset-check \
	reset-check-top-netlist flat-timing clock-insertion check-vt check-capacity check-eco-routes

.PHONY: signoff-slice signoff-top own-checks

signoff-slice: final-slice
	$(SIGNOFF) run signoff/ce_slice.toml -j $(THREADS)

signoff-top: final-top
	$(SIGNOFF) run signoff/ce_top.toml -j $(THREADS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS) CHECK_STAGE=final

signoff: final-slice final-top
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Hand-off views of both levels in one folder: GDS, LEF, Liberty at each corner, netlist, SPEF
# and the constraints of both modes
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff

handoff: final-slice final-top abstract-slice abstract-top
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/ce_slice/final.gds $(BUILD)/ce_slice/final.v $(BUILD)/ce_slice/route.spef \
		$(BUILD)/ce_slice/views/ce_slice.lef $(BUILD)/ce_slice/views/ce_slice_*.lib $(HANDOFF_DIR)/
	cp $(BUILD)/ce_top/final.gds $(HANDOFF_DIR)/ce_top.gds
	cp $(BUILD)/ce_top/final.v $(HANDOFF_DIR)/ce_top.v
	cp $(BUILD)/ce_top/eco.spef $(HANDOFF_DIR)/ce_top.spef
	cp $(BUILD)/ce_top/views/ce_top.lef $(BUILD)/ce_top/views/ce_top_*.lib $(HANDOFF_DIR)/
	mv $(HANDOFF_DIR)/final.gds $(HANDOFF_DIR)/ce_slice.gds
	mv $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/ce_slice.v
	mv $(HANDOFF_DIR)/route.spef $(HANDOFF_DIR)/ce_slice.spef
	cp constraints/*.sdc constraints/*.tcl $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
