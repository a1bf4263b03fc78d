# Release 1.4's resynthesis (gatesyn): the patched copy's top with release 1.3's synthesis
# settings, the reference for equivalence and the source of the ECO's logical difference

$(ECO_DIR)/synth.inputs: FORCE $(ECO_SRC)/patched $(BUILD)/platform/pruned $(TOP_SDC) tools/synth.tcl flow/top/settings.tcl \
		$(SLICE_VIEWS)/ce_slice_SS.lib
	$(call stamp,$(ECO_SRC)/rtl/top/files.f $(call list_files,$(ECO_SRC)/rtl/top/files.f) $(TOP_SDC) \
		$(wildcard constraints/ce_top_*.tcl) tools/synth.tcl flow/top/settings.tcl rtl/slice/ce_slice.sv $(SLICE_VIEWS)/ce_slice_SS.lib)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@echo "synthesis: ce_top, release 1.4"
	@DESIGN=ce_top OUT_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
		VT_LIST="$(call setting,top,vt_list)" MACROS="$(call setting,top,macros)" \
		DONT_USE="$(call setting,top,synthesis_dont_use)" FILE_LIST=$(ECO_SRC)/rtl/top/files.f \
		BLACKBOXES="ce_slice" BOX_SOURCES="rtl/slice/ce_slice.sv" EXTRA_LIBS="$(SLICE_VIEWS)/ce_slice_SS.lib" \
		SDC=$(TOP_SDC) SDC_DIR=$(SDC_HELPERS) \
		$(SYNTHESIS) tools/synth.tcl > $(ECO_DIR)/synth.log 2>&1 || (tail -40 $(ECO_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative)" $(ECO_DIR)/synth.log

synth-eco: $(ECO_DIR)/synth.v
.PHONY: synth-eco
