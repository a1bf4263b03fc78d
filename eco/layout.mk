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

# The ECO'd top's abstract and timing views for the chip, one corner a session, written by the same
# script as release 1.3's from the ECO's final database and its extraction
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_ENV := $(TOP_ENV) BUILD_DIR=$(ECO_DIR) HANDOFF_VIEWS=1 VIEW_DIR=$(ECO_VIEWS) VIEW_SPEF=final.spef
.PHONY: abstract-eco

$(ECO_VIEWS)/abstract.inputs: FORCE $(ECO_DIR)/final.def flow/common/abstract.tcl $(TOP_SDC) $(wildcard constraints/ce_top_*.tcl)
	$(call stamp,$(ECO_DIR)/final.def $(ECO_DIR)/final.spef flow/common/abstract.tcl $(TOP_SDC) $(wildcard constraints/ce_top_*.tcl) $(TOP_HOOKS))

$(ECO_VIEWS)/ce_top.lef: $(ECO_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(ECO_VIEW_ENV) CORNER=SS WRITE_LEF=1,flow/common/abstract.tcl,$(ECO_VIEWS)/abstract_SS.log)

$(ECO_VIEWS)/ce_top_SS.lib: $(ECO_VIEWS)/ce_top.lef
	@test -s $@

$(ECO_VIEWS)/ce_top_%.lib: $(ECO_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(ECO_VIEW_ENV) CORNER=$* WRITE_LEF=0,flow/common/abstract.tcl,$(ECO_VIEWS)/abstract_$*.log)

abstract-eco: $(ECO_VIEWS)/ce_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/ce_top_$(corner).lib)

# The ECO'd top, routed, for the documents
doc/images/ce_top_eco_routed.png: $(ECO_DIR)/final.def flow/common/picture_routed.tcl
	$(call picture,$(ECO_DIR)/final.def,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/ce_slice.lef,$(ECO_DIR)/picture_routed,2400,flow/common/picture_routed.tcl)

pictures-eco: doc/images/ce_top_eco_routed.png
.PHONY: pictures-eco
