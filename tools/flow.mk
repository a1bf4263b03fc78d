# Synthesis (gatesyn) and layout (laypnr) of ce_slice and ce_top
# Each stage reruns only when the content of its inputs changes: its .inputs file holds their
# hashes and is rewritten only when one of them differs.

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
PYTHON ?= python3
SDC_HELPERS ?= /opt/signoff
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
PLATFORM_DIR := $(BUILD)/platform/asap7
SLICE_DIR := $(BUILD)/ce_slice
TOP_DIR := $(BUILD)/ce_top
SLICE_SDC ?= constraints/ce_slice_func.sdc
TOP_SDC ?= constraints/ce_top_func.sdc
SLICE_FILES ?= rtl/slice/files.f
TOP_FILES ?= rtl/top/files.f

.PHONY: platform synth-slice floorplan-slice pdn-slice place-slice abstract-slice \
	synth-top floorplan-top pdn-top place-top spares-slice spares-top check-floorplan-slice check-floorplan-top \
	ci-flow pictures FORCE

# $(call stamp,files): hashes of the files' content into $@ (no paths, no dates), touched only on a change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call layout,level environment,script,log): one layout session, its log kept beside the results
define layout
	@echo "layout: $(2)"
	@$(1) $(LAYOUT) -threads $(THREADS) -exit $(2) > $(3) 2>&1 || (tail -40 $(3); exit 1)
endef

list_files = $(filter-out +% -%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(1)))
setting = $(shell sed -n 's/^set $(2) {*\([^}]*\)}*$$/\1/p' flow/$(1)/settings.tcl)
# The top's own tree step (clock_leaves.tcl) is an input of the top's timing stages alone, the scan
# order after the tree (scan_order.tcl) of both levels' timing stages alone, and the hand-off scripts
# of the hand-off stages alone.
COMMON_FLOW := $(filter-out flow/common/abstract.tcl flow/common/block_insertion.tcl flow/common/picture.tcl \
	flow/common/picture_routed.tcl flow/common/clock_leaves.tcl flow/common/scan_order.tcl flow/common/spares.tcl flow/common/handoff_%.tcl,$(wildcard flow/common/*.tcl)) \
	$(LAYOUT_HOOKS)
SCAN_ORDER_FLOW := flow/common/scan_order.tcl flow/common/scan_nets.tcl

# Pruned platform
platform: $(BUILD)/platform/pruned

$(BUILD)/platform/pruned.inputs: FORCE flow/prune_platform.py
	$(call stamp,flow/prune_platform.py)

$(BUILD)/platform/pruned: $(BUILD)/platform/pruned.inputs
	$(PYTHON) flow/prune_platform.py --target $(PLATFORM_DIR)
	@touch $@

# Synthesis of one level, in the environment that tools/synth.tcl reads
# $(1) level, $(2) file list, $(3) SDC, $(4) flow settings folder, $(5) black boxes, $(6) their sources, $(7) their views
define synthesis_rules
$(BUILD)/$(1)/synth.inputs: FORCE $(BUILD)/platform/pruned $(2) $(call list_files,$(2)) $(3) $(wildcard constraints/$(1)_*.tcl) \
		tools/synth.tcl flow/$(4)/settings.tcl $(6) $(7)
	$$(call stamp,$(2) $(call list_files,$(2)) $(3) $(wildcard constraints/$(1)_*.tcl) tools/synth.tcl \
		flow/$(4)/settings.tcl $(6) $(7))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "synthesis: $(1)"
	@DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
		VT_LIST="$(call setting,$(4),vt_list)" MACROS="$(call setting,$(4),macros)" \
		DONT_USE="$(call setting,$(4),synthesis_dont_use)" FILE_LIST=$(2) \
		BLACKBOXES="$(5)" BOX_SOURCES="$(6)" EXTRA_LIBS="$(7)" SDC=$(3) SDC_DIR=$(SDC_HELPERS) \
		$(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -40 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative)" $(BUILD)/$(1)/synth.log
endef

# Floorplan, power grid and placement of one level: $(1) level, $(2) settings folder, $(3) environment,
# $(4) inputs beyond the netlist
define layout_rules
$(BUILD)/$(1)/floorplan.inputs: FORCE $(BUILD)/$(1)/synth.v flow/$(2)/floorplan.tcl flow/$(2)/settings.tcl $(COMMON_FLOW) $(4)
	$$(call stamp,$(BUILD)/$(1)/synth.v flow/$(2)/floorplan.tcl flow/$(2)/settings.tcl $(COMMON_FLOW) $(4))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$$(call layout,$(3),flow/$(2)/floorplan.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/pdn.inputs: FORCE $(BUILD)/$(1)/floorplan.odb flow/$(2)/pdn.tcl
	$$(call stamp,$(BUILD)/$(1)/floorplan.odb flow/$(2)/pdn.tcl flow/$(2)/settings.tcl $(COMMON_FLOW))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	$$(call layout,$(3),flow/$(2)/pdn.tcl,$(BUILD)/$(1)/pdn.log)

$(BUILD)/$(1)/place.inputs: FORCE $(BUILD)/$(1)/pdn.odb flow/$(2)/place.tcl
	$$(call stamp,$(BUILD)/$(1)/pdn.odb flow/$(2)/place.tcl flow/$(2)/settings.tcl $(COMMON_FLOW) $(4))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	$$(call layout,$(3),flow/$(2)/place.tcl,$(BUILD)/$(1)/place.log)
	@cat $(BUILD)/$(1)/place_report.txt

# Spare cells, a stage of their own after placement
$(BUILD)/$(1)/spares.inputs: FORCE $(BUILD)/$(1)/place.odb flow/common/spares.tcl
	$$(call stamp,$(BUILD)/$(1)/place.odb flow/common/spares.tcl flow/$(2)/settings.tcl $(COMMON_FLOW) $(4))

$(BUILD)/$(1)/spares.odb: $(BUILD)/$(1)/spares.inputs
	$$(call layout,$(3),flow/common/spares.tcl,$(BUILD)/$(1)/spares.log)
	@head -1 $(BUILD)/$(1)/spares_report.txt
endef

SLICE_ENV := DESIGN=ce_slice BUILD_DIR=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=flow/slice \
	FLOW_DIR=flow SDC=$(SLICE_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
SLICE_VIEWS := $(SLICE_DIR)/views
TOP_HOOKS ?= tools/top_hooks.tcl
TOP_ENV := DESIGN=ce_top BUILD_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_DIR=flow/top \
	FLOW_DIR=flow SDC=$(TOP_SDC) BLOCK_VIEWS=$(SLICE_VIEWS) LAYOUT_HOOKS=$(TOP_HOOKS)
VIEW_CORNERS := SS TT FF

$(eval $(call synthesis_rules,ce_slice,$(SLICE_FILES),$(SLICE_SDC),slice,,,))
$(eval $(call layout_rules,ce_slice,slice,$(SLICE_ENV),$(SLICE_SDC) $(wildcard constraints/ce_slice_*.tcl)))
$(eval $(call synthesis_rules,ce_top,$(TOP_FILES),$(TOP_SDC),top,ce_slice,rtl/slice/ce_slice.sv,$(SLICE_VIEWS)/ce_slice_SS.lib))
$(eval $(call layout_rules,ce_top,top,$(TOP_ENV),$(TOP_SDC) $(wildcard constraints/ce_top_*.tcl) $(TOP_HOOKS) flow/top/released_pins.txt $(SLICE_VIEWS)/ce_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/ce_slice_$(corner).lib)))

# Slice abstract and timing views, one session a corner, from the routed slice and the SDC
# without its driving cells
$(SLICE_VIEWS)/abstract.inputs: FORCE $(SLICE_DIR)/final.def flow/common/abstract.tcl $(SLICE_SDC) $(wildcard constraints/ce_slice_*.tcl)
	$(call stamp,$(SLICE_DIR)/final.def flow/common/abstract.tcl $(SLICE_SDC) $(wildcard constraints/ce_slice_*.tcl) $(LAYOUT_HOOKS))

$(SLICE_VIEWS)/ce_slice.lef: $(SLICE_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(SLICE_ENV) HANDOFF_VIEWS=1 CORNER=SS VIEW_DIR=$(SLICE_VIEWS) VIEW_SPEF=route.spef WRITE_LEF=1,flow/common/abstract.tcl,$(SLICE_VIEWS)/abstract_SS.log)

$(SLICE_VIEWS)/ce_slice_SS.lib: $(SLICE_VIEWS)/ce_slice.lef
	@test -s $@

$(SLICE_VIEWS)/ce_slice_%.lib: $(SLICE_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(SLICE_ENV) HANDOFF_VIEWS=1 CORNER=$* VIEW_DIR=$(SLICE_VIEWS) VIEW_SPEF=route.spef WRITE_LEF=0,flow/common/abstract.tcl,$(SLICE_VIEWS)/abstract_$*.log)

# The slice's mean clock insertion at each corner, which the top's tree balances against, from the
# same layout and wires as the views
$(SLICE_VIEWS)/ce_slice_%_insertion.txt: $(SLICE_DIR)/final.def flow/common/block_insertion.tcl
	@mkdir -p $(@D)
	$(call layout,$(SLICE_ENV) HANDOFF_VIEWS=1 CORNER=$* VIEW_DIR=$(SLICE_VIEWS) VIEW_SPEF=route.spef,flow/common/block_insertion.tcl,$(SLICE_VIEWS)/insertion_$*.log)
	@cat $@

# Targets
synth-slice: $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/floorplan.odb
pdn-slice: $(SLICE_DIR)/pdn.odb
place-slice: $(SLICE_DIR)/place.odb
spares-slice: $(SLICE_DIR)/spares.odb
abstract-slice: $(SLICE_VIEWS)/ce_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/ce_slice_$(corner).lib \
	$(SLICE_VIEWS)/ce_slice_$(corner)_insertion.txt)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
spares-top: $(TOP_DIR)/spares.odb

check-floorplan-slice: $(SLICE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level ce_slice --settings flow/slice/settings.tcl \
		--start $(SLICE_DIR)/pdn.def --placed $(SLICE_DIR)/place.def --lef-dir $(PLATFORM_DIR)/lef

# With CHECK_STAGE=final the placed design is the released top's final DEF, which keeps the
# outline, pins and start cells of release 1.1's placement, so utilization is still taken at that start.
check-floorplan-top: $(TOP_DIR)/pdn.odb $(CHECK_TOP_DONE)
	$(PYTHON) scripts/check_floorplan.py --level ce_top --settings flow/top/settings.tcl \
		--start $(TOP_DIR)/pdn.def --placed $(basename $(CHECK_TOP_DONE)).def --lef-dir $(PLATFORM_DIR)/lef \
		--lef $(SLICE_VIEWS)/ce_slice.lef --pin-reference flow/top/released_pins.txt

# CI: the slice through placement, its netlist for the equivalence check, and the floorplan check
ci-flow: place-slice check-floorplan-slice

# Pictures of the placed levels for the documents, drawn by OpenROAD from the DEF
OPENROAD ?= openroad
STD_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define picture
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(STD_LEFS) $(2)" PICTURE_DEF=$(1) \
		PICTURE_PNG=$(3).full.png PICTURE_WIDTH=$(4) $(OPENROAD) -no_splash -exit $(or $(5),flow/common/picture.tcl) > $(3).log 2>&1
	convert $(3).full.png -resize 1000x -colors 64 -set comment "Drawn by make pictures from $(1)" $@
endef

doc/images/ce_slice_placed.png: $(SLICE_DIR)/place.odb flow/common/picture.tcl
	$(call picture,$(SLICE_DIR)/place.def,$(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(SLICE_DIR)/picture,1600)

doc/images/ce_top_placed.png: $(TOP_DIR)/place.odb flow/common/picture.tcl
	$(call picture,$(TOP_DIR)/place.def,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/ce_slice.lef,$(TOP_DIR)/picture,2400)

doc/images/ce_slice_routed.png: $(SLICE_DIR)/final.def flow/common/picture_routed.tcl
	$(call picture,$(SLICE_DIR)/final.def,$(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(SLICE_DIR)/picture_routed,1600,flow/common/picture_routed.tcl)

doc/images/ce_top_routed.png: $(TOP_DIR)/final.def flow/common/picture_routed.tcl
	$(call picture,$(TOP_DIR)/final.def,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/ce_slice.lef,$(TOP_DIR)/picture_routed,2400,flow/common/picture_routed.tcl)

# The README's floorplan: the placed top over its die, labelled from the DEF
doc/images/ce_top_floorplan.png: $(TOP_DIR)/place.odb flow/common/picture_floorplan.tcl flow/common/picture_floorplan.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(STD_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/ce_slice.lef" \
		PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$(TOP_DIR)/floorplan_picture.png PICTURE_WIDTH=760 \
		$(OPENROAD) -no_splash -exit flow/common/picture_floorplan.tcl > $(TOP_DIR)/floorplan_picture.log 2>&1
	$(PYTHON) flow/common/picture_floorplan.py --def $(TOP_DIR)/place.def --image $(TOP_DIR)/floorplan_picture.png \
		--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(SLICE_VIEWS)/ce_slice.lef --out $@ --comment "Drawn by make pictures from $(TOP_DIR)/place.def"

pictures: doc/images/ce_top_floorplan.png doc/images/ce_slice_placed.png doc/images/ce_top_placed.png doc/images/ce_slice_routed.png doc/images/ce_top_routed.png

# Clock tree, routing and the final layout of the slice, each stage from the one before
.PHONY: cts-slice route-slice final-slice
STREAM_PYTHON ?= $(PYTHON_EXE)
SLICE_TIMING_FLOW := flow/slice/settings.tcl flow/slice/corners.tcl flow/slice/stage_report.tcl $(SLICE_SDC) $(wildcard constraints/ce_slice_*.tcl) \
	$(SCAN_ORDER_FLOW) $(LAYOUT_HOOKS)

$(SLICE_DIR)/cts.inputs: FORCE $(SLICE_DIR)/spares.odb flow/slice/cts.tcl $(SLICE_TIMING_FLOW)
	$(call stamp,$(SLICE_DIR)/spares.odb flow/slice/cts.tcl $(SLICE_TIMING_FLOW))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.inputs
	$(call layout,$(SLICE_ENV),flow/slice/cts.tcl,$(SLICE_DIR)/cts.log)
	@cat $(SLICE_DIR)/cts_report.txt

$(SLICE_DIR)/route.inputs: FORCE $(SLICE_DIR)/cts.odb flow/slice/route.tcl $(SLICE_TIMING_FLOW)
	$(call stamp,$(SLICE_DIR)/cts.odb flow/slice/route.tcl $(SLICE_TIMING_FLOW))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.inputs
	$(call layout,$(SLICE_ENV),flow/slice/route.tcl,$(SLICE_DIR)/route.log)
	@cat $(SLICE_DIR)/route_report.txt

$(SLICE_DIR)/final.inputs: FORCE $(SLICE_DIR)/route.odb flow/slice/finish.tcl flow/slice/settings.tcl $(COMMON_FLOW)
	$(call stamp,$(SLICE_DIR)/route.odb flow/slice/finish.tcl flow/slice/settings.tcl $(COMMON_FLOW))

$(SLICE_DIR)/final.def: $(SLICE_DIR)/final.inputs
	$(call layout,$(SLICE_ENV),flow/slice/finish.tcl,$(SLICE_DIR)/final.log)

# The staging RAM has no layout in the kit and stays an empty cell, a black box.
$(SLICE_DIR)/gds.inputs: FORCE $(SLICE_DIR)/final.def flow/common/stream_gds.py
	$(call stamp,$(SLICE_DIR)/final.def flow/common/stream_gds.py)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.inputs
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(SLICE_DIR)/final.def --platform $(PLATFORM_DIR) \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --allow-empty '^fakeram_256x64$$' --out $@

cts-slice: $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.gds

# Clock tree, routing and the final layout of the top, with the routed slices' views
.PHONY: cts-top route-top eco-top final-top
TOP_TIMING_FLOW := flow/top/settings.tcl flow/top/corners.tcl flow/top/stage_report.tcl flow/top/slice_clock.tcl \
	flow/common/sram_clock.tcl \
	flow/common/clock_leaves.tcl $(SCAN_ORDER_FLOW) \
	$(TOP_SDC) $(wildcard constraints/ce_top_*.tcl) $(LAYOUT_HOOKS) $(TOP_HOOKS) $(SLICE_VIEWS)/ce_slice.lef \
	$(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/ce_slice_$(corner).lib) $(SLICE_VIEWS)/ce_slice_SS_insertion.txt

$(TOP_DIR)/cts.inputs: FORCE $(TOP_DIR)/spares.odb flow/top/cts.tcl $(TOP_TIMING_FLOW)
	$(call stamp,$(TOP_DIR)/spares.odb flow/top/cts.tcl $(TOP_TIMING_FLOW))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	$(call layout,$(TOP_ENV),flow/top/cts.tcl,$(TOP_DIR)/cts.log)
	@cat $(TOP_DIR)/cts_report.txt

$(TOP_DIR)/route.inputs: FORCE $(TOP_DIR)/cts.odb flow/top/route.tcl $(TOP_TIMING_FLOW)
	$(call stamp,$(TOP_DIR)/cts.odb flow/top/route.tcl $(TOP_TIMING_FLOW))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	$(call layout,$(TOP_ENV),flow/top/route.tcl,$(TOP_DIR)/route.log)
	@cat $(TOP_DIR)/route_report.txt

# ECO on the routed database: the last setup, slew and hold misses, with only the touched nets
# routed again, and its wires compared with the routed database's
$(TOP_DIR)/eco.inputs: FORCE $(TOP_DIR)/route.odb flow/top/eco.tcl scripts/compare_routes.py scripts/pin_crossings.py $(TOP_TIMING_FLOW)
	$(call stamp,$(TOP_DIR)/route.odb flow/top/eco.tcl scripts/compare_routes.py scripts/pin_crossings.py $(TOP_TIMING_FLOW))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	$(call layout,$(TOP_ENV),flow/top/eco.tcl,$(TOP_DIR)/eco.log)
	@cat $(TOP_DIR)/eco_report.txt

$(TOP_DIR)/final.inputs: FORCE $(TOP_DIR)/eco.odb flow/top/finish.tcl flow/top/settings.tcl $(COMMON_FLOW)
	$(call stamp,$(TOP_DIR)/eco.odb flow/top/finish.tcl flow/top/settings.tcl $(COMMON_FLOW))

$(TOP_DIR)/final.def: $(TOP_DIR)/final.inputs
	$(call layout,$(TOP_ENV),flow/top/finish.tcl,$(TOP_DIR)/final.log)

# The slices' own GDS is merged in; the dump buffer has no layout in the kit and stays empty.
$(TOP_DIR)/gds.inputs: FORCE $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/common/stream_gds.py
	$(call stamp,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/ce_slice.lef flow/common/stream_gds.py)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.inputs
	$(STREAM_PYTHON) flow/common/stream_gds.py --def $(TOP_DIR)/final.def --platform $(PLATFORM_DIR) \
		--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(SLICE_VIEWS)/ce_slice.lef \
		--gds $(SLICE_DIR)/final.gds --allow-empty '^fakeram' --out $@

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.gds

# The top's own abstract and timing views for the chip, written as the slice's are
TOP_VIEWS := $(TOP_DIR)/views
.PHONY: abstract-top

$(TOP_VIEWS)/abstract.inputs: FORCE $(TOP_DIR)/final.def flow/common/abstract.tcl $(TOP_SDC) $(wildcard constraints/ce_top_*.tcl)
	$(call stamp,$(TOP_DIR)/final.def flow/common/abstract.tcl $(TOP_SDC) $(wildcard constraints/ce_top_*.tcl) $(TOP_HOOKS))

$(TOP_VIEWS)/ce_top.lef: $(TOP_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(TOP_ENV) HANDOFF_VIEWS=1 CORNER=SS VIEW_DIR=$(TOP_VIEWS) VIEW_SPEF=eco.spef WRITE_LEF=1,flow/common/abstract.tcl,$(TOP_VIEWS)/abstract_SS.log)

$(TOP_VIEWS)/ce_top_SS.lib: $(TOP_VIEWS)/ce_top.lef
	@test -s $@

$(TOP_VIEWS)/ce_top_%.lib: $(TOP_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	$(call layout,$(TOP_ENV) HANDOFF_VIEWS=1 CORNER=$* VIEW_DIR=$(TOP_VIEWS) VIEW_SPEF=eco.spef WRITE_LEF=0,flow/common/abstract.tcl,$(TOP_VIEWS)/abstract_$*.log)

abstract-top: $(TOP_VIEWS)/ce_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/ce_top_$(corner).lib)
