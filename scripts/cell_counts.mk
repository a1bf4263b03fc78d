# Cell counts of both levels: synthesized cells by unit, and what layout added by kind

CELL_COUNT_DIR := $(BUILD)/cell_counts
CELL_COUNT_BROKEN_DIR := $(CELL_COUNT_DIR)/broken
CELL_COUNT_LEF := $(BUILD)/platform/asap7/lef
CELL_COUNT_STD_LEF := $(foreach vt,R L SL,--lef $(CELL_COUNT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_COUNT_SLICE := --level ce_slice --synth $(BUILD)/ce_slice/synth.v --final $(BUILD)/ce_slice/final.v \
	$(CELL_COUNT_STD_LEF) --lef $(CELL_COUNT_LEF)/fakeram_256x64.lef
# The released top descends from the top's synthesis through its layout, and through an ECO when
# RELEASE_TOP_DIR is the ECO's folder. A cell that the top's own final netlist lacks, and whose name
# gives no layout kind, counts as the ECO's, so none does when the top is released as laid out.
# A metal-only ECO lists the spares that it uses, and these count as logic. The count fails on a spare
# in use that no list names.
CELL_COUNT_TOP := --level ce_top --synth $(TOP_DIR)/synth.v --final $(RELEASE_TOP_DIR)/final.v \
	--start $(TOP_DIR)/final.v $(if $(wildcard $(RELEASE_TOP_DIR)/used_spares.txt),--used-spares $(RELEASE_TOP_DIR)/used_spares.txt) \
	$(CELL_COUNT_STD_LEF) --lef $(CELL_COUNT_LEF)/fakeram7_64x256.lef --lef $(BUILD)/ce_slice/views/ce_slice.lef

.PHONY: cell-counts cell-counts-faults

# Like the other count checks, this names no layout file as a prerequisite. It reads the netlists
# as they stand and fails when one is missing. Both netlists of a level must come from one run.
cell-counts:
	@mkdir -p $(CELL_COUNT_DIR)
	$(PYTHON) scripts/cell_counts.py $(CELL_COUNT_SLICE) --report $(CELL_COUNT_DIR)/ce_slice.txt
	$(PYTHON) scripts/cell_counts.py $(CELL_COUNT_TOP) --report $(CELL_COUNT_DIR)/ce_top.txt

# $(call expect_cell_count_fail,arguments,log,text): the count must exit non-zero and print the
# text after "FAIL  "
define expect_cell_count_fail
	@if $(PYTHON) scripts/cell_counts.py $(1) > $(2) 2>&1; then echo "count passed on a broken input: $(2)"; exit 1; fi
	@grep -q "^FAIL  .*$(3)" $(2) || { tail -5 $(2); echo "count failed without \"$(3)\": $(2)"; exit 1; }
	@echo "failed as expected: $(2)"
	@grep "^FAIL" $(2)
endef

# A statement that a netlist must not hold, a missing netlist, a cell of no known kind, a buffer
# named as a spare flop, which the spare kind must not take, and a slice with spare_g03_inv0 spliced
# in front of a gate as an ECO would, without its list of used spares; with the list it counts as logic
cell-counts-faults:
	@mkdir -p $(CELL_COUNT_BROKEN_DIR)
	sed 's/^endmodule/  always @(posedge clk) held <= clk;\nendmodule/' $(BUILD)/ce_slice/final.v \
		> $(CELL_COUNT_BROKEN_DIR)/ce_slice_statement.v
	$(call expect_cell_count_fail,$(CELL_COUNT_SLICE) --final $(CELL_COUNT_BROKEN_DIR)/ce_slice_statement.v,$(CELL_COUNT_BROKEN_DIR)/statement.txt,statement not understood: always)
	$(call expect_cell_count_fail,$(CELL_COUNT_SLICE) --synth $(CELL_COUNT_BROKEN_DIR)/missing.v,$(CELL_COUNT_BROKEN_DIR)/missing.txt,cannot read netlist)
	sed 's/^endmodule/  BUFx2_ASAP7_75t_R spare1 (.A(clk));\nendmodule/' $(BUILD)/ce_slice/final.v \
		> $(CELL_COUNT_BROKEN_DIR)/ce_slice_unknown.v
	$(call expect_cell_count_fail,$(CELL_COUNT_SLICE) --final $(CELL_COUNT_BROKEN_DIR)/ce_slice_unknown.v,$(CELL_COUNT_BROKEN_DIR)/unknown.txt,1 added cells of no known kind)
	sed 's/^endmodule/  BUFx2_ASAP7_75t_R spare_g00_flop99 (.A(clk));\nendmodule/' $(BUILD)/ce_slice/final.v \
		> $(CELL_COUNT_BROKEN_DIR)/ce_slice_spare_form.v
	$(call expect_cell_count_fail,$(CELL_COUNT_SLICE) --final $(CELL_COUNT_BROKEN_DIR)/ce_slice_spare_form.v,$(CELL_COUNT_BROKEN_DIR)/spare_form.txt,1 added cells of no known kind)
	$(PYTHON) tests/cases/break_spares.py --def $(BUILD)/ce_slice/final.def --netlist $(BUILD)/ce_slice/final.v \
		--out $(CELL_COUNT_BROKEN_DIR)/ce_slice_used --use-spare spare_g03_inv0 --used-list $(CELL_COUNT_BROKEN_DIR)/ce_slice_used.txt
	$(call expect_cell_count_fail,$(CELL_COUNT_SLICE) --final $(CELL_COUNT_BROKEN_DIR)/ce_slice_used.v,$(CELL_COUNT_BROKEN_DIR)/used_unlisted.txt,1 spare cells in use but not listed as used)
	$(PYTHON) scripts/cell_counts.py $(CELL_COUNT_SLICE) --final $(CELL_COUNT_BROKEN_DIR)/ce_slice_used.v \
		--used-spares $(CELL_COUNT_BROKEN_DIR)/ce_slice_used.txt > $(CELL_COUNT_BROKEN_DIR)/used_listed.txt
	grep '^spare cells that an ECO uses as logic  *1 ' $(CELL_COUNT_BROKEN_DIR)/used_listed.txt
