# Release 1.4's ECO stages on release 1.3's final top, each from the one before

ECO_ENV := $(TOP_ENV) BUILD_DIR=$(ECO_DIR) START_DB=$(TOP_DIR)/final.odb START_DEF=$(TOP_DIR)/final.def ECO_SCRIPTS=eco
ECO_TIMING_FLOW := flow/top/settings.tcl flow/top/corners.tcl flow/top/stage_report.tcl $(TOP_SDC) \
	$(wildcard constraints/ce_top_*.tcl) $(TOP_HOOKS) eco/settings.tcl

.PHONY: eco-edit eco-route eco-final

$(ECO_DIR)/edit.inputs: FORCE $(TOP_DIR)/final.odb eco/edit.tcl flow/common/read.tcl flow/top/settings.tcl
	$(call stamp,$(TOP_DIR)/final.odb eco/edit.tcl flow/common/read.tcl flow/top/settings.tcl $(TOP_SDC) $(wildcard constraints/ce_top_*.tcl) $(TOP_HOOKS))

$(ECO_DIR)/edit.odb: $(ECO_DIR)/edit.inputs
	$(call layout,$(ECO_ENV),eco/edit.tcl,$(ECO_DIR)/edit.log)
	@tail -1 $(ECO_DIR)/edit.log

$(ECO_DIR)/route.inputs: FORCE $(ECO_DIR)/edit.odb eco/wire.tcl eco/route.tcl scripts/compare_routes.py $(ECO_TIMING_FLOW)
	$(call stamp,$(ECO_DIR)/edit.odb $(TOP_DIR)/final.def eco/wire.tcl eco/route.tcl scripts/compare_routes.py $(ECO_TIMING_FLOW))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.inputs
	$(call layout,$(ECO_ENV),eco/wire.tcl,$(ECO_DIR)/route.log)

$(ECO_DIR)/final.inputs: FORCE $(ECO_DIR)/route.odb eco/finish.tcl flow/top/settings.tcl $(COMMON_FLOW)
	$(call stamp,$(ECO_DIR)/route.odb eco/finish.tcl flow/top/settings.tcl $(COMMON_FLOW))

$(ECO_DIR)/final.def: $(ECO_DIR)/final.inputs
	$(call layout,$(ECO_ENV),eco/finish.tcl,$(ECO_DIR)/final.log)

$(ECO_DIR)/final.v $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef: $(ECO_DIR)/final.def
	@test -s $@

$(ECO_DIR)/used_spares.txt $(ECO_DIR)/edit_nets.txt: $(ECO_DIR)/edit.odb
	@test -s $@

# The slices' own GDS is merged in; the dump buffer has no layout in the kit and stays empty.
$(ECO_DIR)/gds.inputs: FORCE $(ECO_DIR)/final.def $(SLICE_DIR)/final.gds flow/common/stream_gds.py
	$(call stamp,$(ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/ce_slice.lef flow/common/stream_gds.py)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
		--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(SLICE_VIEWS)/ce_slice.lef \
		--gds $(SLICE_DIR)/final.gds --allow-empty '^fakeram' --out $@

eco-edit: $(ECO_DIR)/edit.odb
eco-route: $(ECO_DIR)/route.odb
eco-final: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
