# Equivalence of the slice's placed netlist with its RTL (eqcheck)

.PHONY: equivalence-slice

equivalence-slice: $(BUILD)/ce_slice/place.odb
	tools/eqcheck_level.sh ce_slice $(BUILD)/ce_slice/place.v rtl/slice/files.f $(BUILD)/platform/asap7 \
	  $(BUILD)/ce_slice/eqcheck "$(call setting,slice,macros)" "$(addsuffix VT,$(subst VT,,$(call setting,slice,vt_list)))" 4
