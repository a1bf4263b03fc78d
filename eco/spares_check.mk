# Release 1.4's ECO'd top: the spares that the ECO used, against the list that it wrote

.PHONY: check-spares-eco

check-spares-eco:
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_ECO_CHECK) --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v \
		--used-spares $(ECO_DIR)/used_spares.txt --report $(SPARE_CHECK_DIR)/ce_top_eco.txt
