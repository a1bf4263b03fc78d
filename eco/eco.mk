# Release 1.2: the ERROR_SNAPSHOT register, added by an ECO on release 1.1's routed top
# Release 1.1's rtl/, model/ and flow stay as they are. The change is the patches in eco/, which
# are applied to a copy of rtl/, model/ and designs/ under the build folder, and the ECO's layout
# runs on release 1.1's final top database.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl model designs -type f -not -name '*.pyc' | sort)

.PHONY: eco-src

# The patched copy, with its file lists and design description pointing into the copy
$(ECO_SRC).inputs: FORCE $(ECO_PATCHES) $(ECO_COPIED) eco/runs.txt eco/design.py
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) eco/runs.txt eco/design.py)

$(ECO_SRC)/patched: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	for level in slice top; do sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/$$level/files.f > $(ECO_SRC)/rtl/$$level/files.f; done
	$(PYTHON) eco/design.py --design $(ECO_SRC)/designs/ce_top.json --copy $(ECO_SRC) --runs eco/runs.txt
	@touch $@

eco-src: $(ECO_SRC)/patched

# ECO stages on release 1.1's final top, each from the one before
ECO_ENV := $(TOP_ENV) BUILD_DIR=$(ECO_DIR) START_DB=$(TOP_DIR)/final.odb ECO_SYNTH=$(ECO_DIR)/synth.v ECO_DIR_SCRIPTS=eco
ECO_TIMING_FLOW := eco/common.tcl $(TOP_TIMING_FLOW)

.PHONY: eco-place eco-route eco-repair eco-final

$(ECO_DIR)/eco_place.inputs: FORCE $(TOP_DIR)/final.odb $(ECO_DIR)/synth.v eco/place.tcl $(ECO_TIMING_FLOW)
	$(call stamp,$(TOP_DIR)/final.odb $(ECO_DIR)/synth.v eco/place.tcl $(ECO_TIMING_FLOW))

$(ECO_DIR)/eco_place.odb: $(ECO_DIR)/eco_place.inputs
	$(call layout,$(ECO_ENV),eco/place.tcl,$(ECO_DIR)/eco_place.log)

$(ECO_DIR)/eco_route.inputs: FORCE $(ECO_DIR)/eco_place.odb eco/route.tcl $(ECO_TIMING_FLOW)
	$(call stamp,$(ECO_DIR)/eco_place.odb eco/route.tcl $(ECO_TIMING_FLOW))

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_route.inputs
	$(call layout,$(ECO_ENV),eco/route.tcl,$(ECO_DIR)/eco_route.log)

eco-place: $(ECO_DIR)/eco_place.odb
eco-route: $(ECO_DIR)/eco_route.odb

$(ECO_DIR)/eco_repair.inputs: FORCE $(ECO_DIR)/eco_route.odb eco/repair.tcl $(ECO_TIMING_FLOW)
	$(call stamp,$(ECO_DIR)/eco_route.odb eco/repair.tcl $(ECO_TIMING_FLOW))

$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_repair.inputs
	$(call layout,$(ECO_ENV),eco/repair.tcl,$(ECO_DIR)/eco_repair.log)

$(ECO_DIR)/final.inputs: FORCE $(ECO_DIR)/eco_repair.odb eco/finish.tcl flow/top/settings.tcl $(COMMON_FLOW)
	$(call stamp,$(ECO_DIR)/eco_repair.odb eco/finish.tcl flow/top/settings.tcl $(COMMON_FLOW))

$(ECO_DIR)/final.def: $(ECO_DIR)/final.inputs
	$(call layout,$(ECO_ENV),eco/finish.tcl,$(ECO_DIR)/final.log)

# The slices' own GDS is merged in; the dump buffer has no layout in the kit and stays empty.
$(ECO_DIR)/gds.inputs: FORCE $(ECO_DIR)/final.def $(SLICE_DIR)/final.gds flow/common/stream_gds.py
	$(call stamp,$(ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/ce_slice.lef flow/common/stream_gds.py)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
		--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(SLICE_VIEWS)/ce_slice.lef \
		--gds $(SLICE_DIR)/final.gds --allow-empty '^fakeram' --out $@

eco-repair: $(ECO_DIR)/eco_repair.odb
eco-final: $(ECO_DIR)/final.gds

# Wires of release 1.1's final top against the ECO'd top's, net by net: every net whose pins the
# ECO did not change keeps its wires exactly, apart from the held nets that the router was given
# back. No layout file is a prerequisite, so that the check never starts a layout run.
.PHONY: check-release-eco-routes
check-release-eco-routes:
	@mkdir -p $(BUILD)/checks_route
	@cat $(ECO_DIR)/eco_route_released.txt $(ECO_DIR)/eco_repair_released.txt > $(BUILD)/checks_route/release_eco_released.txt
	@$(PYTHON) scripts/compare_routes.py $(TOP_DIR)/final.def $(ECO_DIR)/final.def --held-nets 'fetch_*' \
		--held-layers $(call setting,top,fetch_layers) --released $(BUILD)/checks_route/release_eco_released.txt \
		--check > $(BUILD)/checks_route/release_eco_routes.txt || { cat $(BUILD)/checks_route/release_eco_routes.txt; exit 1; }
	@cat $(BUILD)/checks_route/release_eco_routes.txt

# The ECO'd top's abstract and timing views for the chip, one corner a session, written by the same
# script as release 1.1's from the ECO's final DEF and its extraction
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
