# Hand-off views of both levels, each level in its own folder under build/handoff
# Every stage reruns only when the content of its inputs changes, as the flow's stages do. The
# stamps and logs stay in build/handoff_work, outside the folder that is handed over.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
# The layout runs that the final databases come from, named in the generated files
HANDOFF_SLICE_RUN ?= slice run 30
HANDOFF_TOP_RUN ?= top run 35
HANDOFF_SDC_HELPER ?= $(SDC_HELPERS)/sdc.tcl
# Sign-off's run folders, whose constraints name the reference registers that the hand-off SDC follows
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
# Each level's final layout, views and sign-off run. The top is handed over as ce_top from the
# released top's folder.
HANDOFF_BUILD_ce_slice := $(SLICE_DIR)
HANDOFF_BUILD_ce_top := $(RELEASE_TOP_DIR)
HANDOFF_RUN_ce_slice := ce_slice
HANDOFF_RUN_ce_top := $(RELEASE_TOP_SIGNOFF)
HANDOFF_SDC_FLOW := flow/common/handoff_sdc.tcl scripts/handoff_sdc.py $(HANDOFF_SDC_HELPER)
HANDOFF_SCAN_FLOW := scripts/scan_description.py scripts/scan_flush.py
HANDOFF_SPARE_FLOW := scripts/spare_report.py scripts/spare_check.py scripts/check_floorplan.py $(HANDOFF_SCAN_FLOW)

.PHONY: handoff handoff-slice handoff-top

# Parasitics, netlist, constraints and copied views of one level
# $(1) level, $(2) settings folder, $(3) views folder, $(4) inputs and $(5) environment of the extraction
# beyond the level's own
define handoff_rules
$(HANDOFF_WORK)/$(1)/netlist.inputs: FORCE $(HANDOFF_BUILD_$(1))/final.def flow/common/handoff_views.tcl flow/$(2)/settings.tcl
	$$(call stamp,$(HANDOFF_BUILD_$(1))/final.odb flow/common/handoff_views.tcl flow/$(2)/settings.tcl)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/netlist.inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call layout,DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) LEVEL_DIR=flow/$(2) VIEW_DIR=$(HANDOFF_DIR)/$(1),flow/common/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/netlist.log)

# Extraction by the open tool from the final DEF, as sign-off extracts
$(HANDOFF_WORK)/$(1)/spef.inputs: FORCE $(HANDOFF_BUILD_$(1))/final.def flow/common/handoff_spef.tcl flow/$(2)/settings.tcl $(4)
	$$(call stamp,$(HANDOFF_BUILD_$(1))/final.def flow/common/handoff_spef.tcl flow/$(2)/settings.tcl $(4))

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_WORK)/$(1)/spef.inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "extraction: $(1)"
	@DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=flow/$(2) VIEW_DIR=$(HANDOFF_DIR)/$(1) $(5) \
		$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/handoff_spef.tcl > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 \
		|| (tail -40 $(HANDOFF_WORK)/$(1)/spef.log; exit 1)

$(HANDOFF_WORK)/$(1)/copies.inputs: FORCE $(HANDOFF_BUILD_$(1))/final.gds $(3)/$(1).lef \
		$(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) doc/memory_map.rst
	$$(call stamp,$(HANDOFF_BUILD_$(1))/final.gds $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) \
		doc/memory_map.rst)

$(HANDOFF_WORK)/$(1)/copies: $(HANDOFF_WORK)/$(1)/copies.inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_BUILD_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) doc/memory_map.rst $(HANDOFF_DIR)/$(1)/
	@touch $$@

HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/copies \
	$(HANDOFF_DIR)/$(1)/$(1)_scan.txt $(HANDOFF_DIR)/$(1)/$(1)_spares.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
endef

# Constraints of one mode, written from the final database and made self-contained
# $(1) level, $(2) settings folder, $(3) mode, $(4) inputs and $(5) environment beyond the level's own, $(6) run
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1)/sdc_$(3).inputs: FORCE $(HANDOFF_BUILD_$(1))/final.def $(HANDOFF_DIR)/$(1)/$(1).spef \
		constraints/$(1)_$(3).sdc $(HANDOFF_SDC_FLOW) $(4)
	$$(call stamp,$(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1)_$(3).sdc \
		$(wildcard constraints/$(1)_*.tcl) flow/$(2)/settings.tcl $(HANDOFF_SDC_FLOW) $(4) \
		$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/timing/$(3)/$(corner)/effective.sdc))

$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(3).inputs
	$$(call layout,DESIGN=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=flow/$(2) $(5) \
		VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=constraints/$(1)_$(3).sdc SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/timing/$(3) \
		SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(3).raw.sdc,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$(3).log)
	$(PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)/$(1)_$(3).raw.sdc \
		--arrivals $(HANDOFF_WORK)/$(1)/$(1)_$(3).raw.sdc.arrivals --level $(1) --mode $(3) \
		--source constraints/$(1)_$(3).sdc --run "$(6)" --out $$@
endef

$(eval $(call handoff_rules,ce_slice,slice,$(SLICE_VIEWS)))
$(eval $(call handoff_rules,ce_top,top,$(RELEASE_TOP_DIR)/views,$(SLICE_VIEWS)/ce_slice.lef,BLOCK_VIEWS=$(SLICE_VIEWS)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,ce_slice,slice,$(mode),,,$(HANDOFF_SLICE_RUN))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,ce_top,top,$(mode),$(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/ce_slice_$(corner).lib),BLOCK_VIEWS=$(SLICE_VIEWS),$(HANDOFF_TOP_RUN))))

# Scan chains traced from the hand-off netlists
# The tester holds the resets inactive and scan_en high for the whole shift, at 100 MHz at most.
$(HANDOFF_WORK)/ce_slice/scan.inputs: FORCE $(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SCAN_FLOW)
	$(call stamp,$(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SCAN_FLOW))

$(HANDOFF_DIR)/ce_slice/ce_slice_scan.txt: $(HANDOFF_WORK)/ce_slice/scan.inputs
	$(PYTHON) scripts/scan_description.py --netlist $(HANDOFF_DIR)/ce_slice/ce_slice.v --top ce_slice \
		--hold scan_en=1 --hold rst_n=1 --shift-period 10 --run "$(HANDOFF_SLICE_RUN)" --out $@

$(HANDOFF_WORK)/ce_top/scan.inputs: FORCE $(HANDOFF_DIR)/ce_top/ce_top.v $(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SCAN_FLOW)
	$(call stamp,$(HANDOFF_DIR)/ce_top/ce_top.v $(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SCAN_FLOW))

$(HANDOFF_DIR)/ce_top/ce_top_scan.txt: $(HANDOFF_WORK)/ce_top/scan.inputs
	$(PYTHON) scripts/scan_description.py --netlist $(HANDOFF_DIR)/ce_top/ce_top.v --top ce_top \
		--block $(HANDOFF_DIR)/ce_slice/ce_slice.v --hold scan_en=1 --hold rst_n=1 --hold presetn=1 \
		--shift-period 10 --run "$(HANDOFF_TOP_RUN), $(HANDOFF_SLICE_RUN)" --out $@

# Spare cells, placed as in the final DEF, with the chains and positions of the scan description
$(HANDOFF_WORK)/ce_slice/spares.inputs: FORCE $(HANDOFF_BUILD_ce_slice)/final.def $(HANDOFF_DIR)/ce_slice/ce_slice.v \
		$(HANDOFF_SPARE_FLOW)
	$(call stamp,$(HANDOFF_BUILD_ce_slice)/final.def $(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SPARE_FLOW))

$(HANDOFF_DIR)/ce_slice/ce_slice_spares.txt: $(HANDOFF_WORK)/ce_slice/spares.inputs
	$(PYTHON) scripts/spare_report.py --def $(HANDOFF_BUILD_ce_slice)/final.def --netlist $(HANDOFF_DIR)/ce_slice/ce_slice.v \
		--top ce_slice --run "$(HANDOFF_SLICE_RUN)" --out $@

$(HANDOFF_WORK)/ce_top/spares.inputs: FORCE $(HANDOFF_BUILD_ce_top)/final.def $(HANDOFF_DIR)/ce_top/ce_top.v \
		$(HANDOFF_DIR)/ce_slice/ce_slice.v $(HANDOFF_SPARE_FLOW)
	$(call stamp,$(HANDOFF_BUILD_ce_top)/final.def $(HANDOFF_DIR)/ce_top/ce_top.v $(HANDOFF_DIR)/ce_slice/ce_slice.v \
		$(HANDOFF_SPARE_FLOW) $(wildcard $(HANDOFF_BUILD_ce_top)/used_spares.txt))

$(HANDOFF_DIR)/ce_top/ce_top_spares.txt: $(HANDOFF_WORK)/ce_top/spares.inputs
	$(PYTHON) scripts/spare_report.py --def $(HANDOFF_BUILD_ce_top)/final.def --netlist $(HANDOFF_DIR)/ce_top/ce_top.v \
		--top ce_top --block $(HANDOFF_DIR)/ce_slice/ce_slice.v --run "$(HANDOFF_TOP_RUN)" \
		$(if $(wildcard $(HANDOFF_BUILD_ce_top)/used_spares.txt),--used-spares $(HANDOFF_BUILD_ce_top)/used_spares.txt) --out $@

# Scan flush through every chain of the hand-off netlists, which shows each chain's length and
# polarity in simulation as the scan description gives them
.PHONY: handoff-scan-flush

handoff-scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(HANDOFF_DIR)/ce_slice/ce_slice.v --top ce_slice \
		--models $(SLICE_MODELS) --out $(CHECK_DIR)/scan_slice_handoff --simulator "$(CHECK_SIM)"
	$(PYTHON) scripts/scan_flush.py --netlist $(HANDOFF_DIR)/ce_top/ce_top.v --top ce_top \
		--block $(HANDOFF_DIR)/ce_slice/ce_slice.v --block-first 5 --models $(TOP_MODELS) \
		--out $(CHECK_DIR)/scan_top_handoff --simulator "$(CHECK_SIM)"

# Checksums of every file handed over
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES_ce_slice) $(HANDOFF_FILES_ce_top)
	cd $(HANDOFF_DIR) && find ce_slice ce_top -type f | sort | xargs sha256sum > SHA256SUMS

handoff-slice: $(HANDOFF_FILES_ce_slice)
handoff-top: $(HANDOFF_FILES_ce_top)

# Manifest: release, commit, layout runs, what changed for integration (from the integration
# notes) and every file's sum
HANDOFF_RELEASE ?= 1.5
HANDOFF_CHANGES ?= Changes from release 1.4

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_DIR)/SHA256SUMS doc/integration.rst scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
		--runs "$(HANDOFF_TOP_RUN), $(HANDOFF_SLICE_RUN)" --notes doc/integration.rst \
		--section "$(HANDOFF_CHANGES)" --out $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/SHA256SUMS

# Read-back of the hand-off views in fresh timing sessions, every level, mode and corner, after a
# comparison of each level's ports across its LEF, Liberty views and netlist
# Like the count checks, it names no layout file as a prerequisite. It reads the hand-off folder as it
# stands and fails on a missing file. The hand-off SPEF is sign-off's own extraction, so the slack may
# differ from sign-off's only through the reference register of the port budgets, which the SDC fixes
# for all three corners where sign-off picks one at each. The SDC's header gives how far the two
# registers' early and late arrivals lie apart at each corner.
HANDOFF_READBACK_DIR := $(BUILD)/checks/handoff_readback
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_RUNS := $(foreach level,ce_slice ce_top,--run $(level)=$(HANDOFF_RUN_$(level)))
HANDOFF_READBACK := $(PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_DIR) --platform $(PLATFORM_DIR) \
	--signoff $(HANDOFF_SIGNOFF) $(HANDOFF_RUNS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) --jobs $(CHECK_THREADS)

.PHONY: handoff-readback handoff-readback-faults

handoff-readback:
	$(HANDOFF_READBACK) --out $(HANDOFF_READBACK_DIR)

# The top's functional SDC with the APB clock's definition taken out must fail the read-back at the
# slow corner, and so must a copy of the slice's views whose LEF turns the output req_credit into
# an input.
HANDOFF_BROKEN_DIR := $(HANDOFF_READBACK_DIR)/broken
HANDOFF_NO_PCLK_LINE := FAIL  ce_top func SS: constraint message: Warning
HANDOFF_PORT_LINE := FAIL  ce_slice: port req_credit is input in ce_slice.lef and output in ce_slice.v

handoff-readback-faults:
	@mkdir -p $(HANDOFF_BROKEN_DIR)
	grep -v '^create_clock -name pclk ' $(HANDOFF_DIR)/ce_top/ce_top_func.sdc > $(HANDOFF_BROKEN_DIR)/ce_top_func_no_pclk.sdc
	test $$(grep -c '^create_clock ' $(HANDOFF_BROKEN_DIR)/ce_top_func_no_pclk.sdc) -eq 1
	$(call expect_fail,$(HANDOFF_READBACK) --levels ce_top --modes func --corners SS \
		--sdc $(HANDOFF_BROKEN_DIR)/ce_top_func_no_pclk.sdc --out $(HANDOFF_BROKEN_DIR)/no_pclk,\
		$(HANDOFF_BROKEN_DIR)/no_pclk.log,$(HANDOFF_NO_PCLK_LINE))
	rm -rf $(HANDOFF_BROKEN_DIR)/views
	mkdir -p $(HANDOFF_BROKEN_DIR)/views/ce_slice
	for file in $(HANDOFF_DIR)/ce_slice/*; do ln -s $(abspath $(HANDOFF_DIR))/ce_slice/$$(basename $$file) \
		$(HANDOFF_BROKEN_DIR)/views/ce_slice/; done
	rm $(HANDOFF_BROKEN_DIR)/views/ce_slice/ce_slice.lef
	sed '/^  PIN req_credit$$/,/^  END req_credit$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' $(HANDOFF_DIR)/ce_slice/ce_slice.lef \
		> $(HANDOFF_BROKEN_DIR)/views/ce_slice/ce_slice.lef
	! cmp -s $(HANDOFF_DIR)/ce_slice/ce_slice.lef $(HANDOFF_BROKEN_DIR)/views/ce_slice/ce_slice.lef
	$(call expect_fail,$(PYTHON) scripts/handoff_readback.py --handoff $(HANDOFF_BROKEN_DIR)/views --platform $(PLATFORM_DIR) \
		--signoff $(HANDOFF_SIGNOFF) $(HANDOFF_RUNS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) --levels ce_slice --modes func --corners SS \
		--out $(HANDOFF_BROKEN_DIR)/port,$(HANDOFF_BROKEN_DIR)/port.log,$(HANDOFF_PORT_LINE))
