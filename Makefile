# Warminster-CE build
# Each part of the flow keeps its own rules in an include below.

BUILD ?= build
THREADS ?= 8

# The top that is released, whose final layout the project's checks and the hand-off read, and its
# sign-off configuration
RELEASE_TOP_DIR ?= $(BUILD)/ce_top
RELEASE_TOP_SIGNOFF ?= ce_top

.PHONY: all test model signoff release clean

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

.PHONY: ci ci-lock ci-function-top ci-function-slice ci-early-slice ci-early-top print-ci-steps

CI_STEPS := ci-lock ci-function-top ci-function-slice ci-flow equivalence-slice scan-flush-slice reset-check ci-early-slice ci-early-top \
	check-cases bench-latency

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

# Sign-off of both levels. The command runs on the slice first, whose run the top's levels check
# reads, and then on the top. The project's own checks then run on the final netlists, and the
# hand-off views are written and read back against the sign-off reports. Every part runs even when an earlier one fails, and the target
# fails if any did. Release 1.1's targets are checked only in a run with --record, since they are
# read from runs/signoff.csv, which holds this build's figures only then.
OWN_CHECKS := check-floorplan-slice check-floorplan-top scan-flush-slice scan-flush-top reset-check \
	reset-check-top-netlist flat-timing clock-insertion check-vt check-capacity check-eco-routes \
	check-cases check-spares-slice check-spares-top bench-latency

.PHONY: signoff-slice signoff-top own-checks release-slice release-top

SIGNOFF_FLAGS ?=

signoff-slice: final-slice
	$(SIGNOFF) run signoff/ce_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/ce_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS) CHECK_STAGE=final

signoff: final-slice final-top
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),$(MAKE) cell-counts job-targets || status=1;) \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-readback || status=1; \
	$(MAKE) handoff-scan-flush || status=1; \
	exit $$status

# Sign-off's release bars, one level a run in a folder of its own, since the command compares a
# release with the record and the two can't share a run
release-slice: final-slice
	$(SIGNOFF) run signoff/ce_slice.toml -j $(THREADS) --release --out $(CI_OUT)/ce_slice.release

release-top: final-top
	$(SIGNOFF) run signoff/ce_top.toml -j $(THREADS) --release --out $(CI_OUT)/ce_top.release

# Release: everything that signoff runs, with the figures recorded in runs/signoff.csv, and then the
# release bars on both levels. Run it from a clean checkout into an empty build folder.
release: final-slice final-top
	@status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS="--record" || status=1; \
	$(MAKE) release-slice || status=1; \
	$(MAKE) release-top || status=1; \
	exit $$status
