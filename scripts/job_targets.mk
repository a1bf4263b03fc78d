# Release 1.1 targets, from sign-off's recorded figures and the cell counts

JOB_TARGETS_DIR := $(BUILD)/checks_job
JOB_TARGETS_BROKEN_DIR := $(JOB_TARGETS_DIR)/broken
JOB_TARGETS_RECORD := runs/signoff.csv
# The record holds each sign-off configuration's figures under the configuration's name, so the
# released top's stand under the released top's configuration.
JOB_TARGETS_TOP_RECORD ?= $(RELEASE_TOP_SIGNOFF)
JOB_TARGETS := $(PYTHON) scripts/job_targets.py --top-record $(JOB_TARGETS_TOP_RECORD)
JOB_TARGETS_COMMA := ,

.PHONY: job-targets job-targets-faults

# The record must come from a --record run on the same layouts as the cell counts and the power
# split, and the check fails when they disagree on a level's placed cells or spares. The spares'
# power comes from the power split, which therefore runs first.
job-targets: power-groups
	@mkdir -p $(JOB_TARGETS_DIR)
	$(JOB_TARGETS) --figures $(JOB_TARGETS_RECORD) --counts $(CELL_COUNT_DIR) --power $(POWER_DIR) \
		--report $(JOB_TARGETS_DIR)/job_targets.txt

# $(call expect_job_fail,record,counts,log,line[,power]): the check must exit non-zero and print a
# line that matches "FAIL  line"
define expect_job_fail
	@if $(JOB_TARGETS) --figures $(1) --counts $(2) --power $(or $(5),$(POWER_DIR)) > $(3) 2>&1; then \
		echo "check passed on a broken input: $(3)"; exit 1; fi
	@grep -q "^FAIL  $(4)" $(3) || { cat $(3); echo "check failed without \"$(4)\": $(3)"; exit 1; }
	@echo "failed as expected: $(3)"
	@grep "^FAIL  $(4)" $(3)
endef

job-targets-faults:
	rm -rf $(JOB_TARGETS_BROKEN_DIR)
	mkdir -p $(JOB_TARGETS_BROKEN_DIR)/counts_no_hold $(JOB_TARGETS_BROKEN_DIR)/counts_no_slice \
		$(JOB_TARGETS_BROKEN_DIR)/power_spare_more

# A record without the top's placed cells, one with a line cut short, and one with the top's power raised
	grep -v '^$(JOB_TARGETS_TOP_RECORD),record_placed_cells,' $(JOB_TARGETS_RECORD) > $(JOB_TARGETS_BROKEN_DIR)/no_placed.csv
	$(call expect_job_fail,$(JOB_TARGETS_BROKEN_DIR)/no_placed.csv,$(CELL_COUNT_DIR),$(JOB_TARGETS_BROKEN_DIR)/no_placed.txt,$(JOB_TARGETS_TOP_RECORD): no figure record_placed_cells in the record)
	sed '5s/,[^,]*$$//' $(JOB_TARGETS_RECORD) > $(JOB_TARGETS_BROKEN_DIR)/cut_line.csv
	$(call expect_job_fail,$(JOB_TARGETS_BROKEN_DIR)/cut_line.csv,$(CELL_COUNT_DIR),$(JOB_TARGETS_BROKEN_DIR)/cut_line.txt,.*cut_line.csv:5: line not understood)
	sed 's/^$(JOB_TARGETS_TOP_RECORD),power_mw,.*/$(JOB_TARGETS_TOP_RECORD),power_mw,170/' $(JOB_TARGETS_RECORD) \
		> $(JOB_TARGETS_BROKEN_DIR)/high_power.csv
	grep -q '^$(JOB_TARGETS_TOP_RECORD),power_mw,170$$' $(JOB_TARGETS_BROKEN_DIR)/high_power.csv
	$(call expect_job_fail,$(JOB_TARGETS_BROKEN_DIR)/high_power.csv,$(CELL_COUNT_DIR),$(JOB_TARGETS_BROKEN_DIR)/high_power.txt,power of the engine at TT on the workload without the spares: [0-9.]* mW (at most 157.61)$(JOB_TARGETS_COMMA) and with them 170.00 mW)

# A top count without its hold table, and no slice count at all
	cp $(CELL_COUNT_DIR)/ce_slice.txt $(JOB_TARGETS_BROKEN_DIR)/counts_no_hold/
	sed '/^ce_top: hold buffers by the path they sit on$$/d' $(CELL_COUNT_DIR)/ce_top.txt \
		> $(JOB_TARGETS_BROKEN_DIR)/counts_no_hold/ce_top.txt
	$(call expect_job_fail,$(JOB_TARGETS_RECORD),$(JOB_TARGETS_BROKEN_DIR)/counts_no_hold,$(JOB_TARGETS_BROKEN_DIR)/no_hold.txt,.*no table \"ce_top: hold buffers by the path they sit on\")
	cp $(CELL_COUNT_DIR)/ce_top.txt $(JOB_TARGETS_BROKEN_DIR)/counts_no_slice/
	$(call expect_job_fail,$(JOB_TARGETS_RECORD),$(JOB_TARGETS_BROKEN_DIR)/counts_no_slice,$(JOB_TARGETS_BROKEN_DIR)/no_slice.txt,cannot read the cell counts .*ce_slice.txt)

# A top count whose line of spares used by an ECO does not add up
	mkdir -p $(JOB_TARGETS_BROKEN_DIR)/counts_used_sum
	cp $(CELL_COUNT_DIR)/ce_slice.txt $(JOB_TARGETS_BROKEN_DIR)/counts_used_sum/
	sed 's/^\(spare cells by part: .*\)$$/\1\nspares used by the ECO as logic: 2 cells (0 tie cells, 1 gates, 0 flops), in the final standard cells without the spares/' \
		$(CELL_COUNT_DIR)/ce_top.txt > $(JOB_TARGETS_BROKEN_DIR)/counts_used_sum/ce_top.txt
	grep -q '^spares used by the ECO as logic: 2 cells' $(JOB_TARGETS_BROKEN_DIR)/counts_used_sum/ce_top.txt
	$(call expect_job_fail,$(JOB_TARGETS_RECORD),$(JOB_TARGETS_BROKEN_DIR)/counts_used_sum,$(JOB_TARGETS_BROKEN_DIR)/used_sum.txt,.*ce_top.txt:[0-9]*: line not understood: spares used by the ECO)

# A slice power split that counts one spare cell more than the cell count
	cp $(POWER_DIR)/ce_top.txt $(JOB_TARGETS_BROKEN_DIR)/power_spare_more/
	$(PYTHON) -c 'import re, sys; print(re.sub(r"(only them: )(\d+) cells \((\d+) spare cells", lambda match: \
		f"{match[1]}{int(match[2]) + 1} cells ({int(match[3]) + 1} spare cells", sys.stdin.read()), end="")' \
		< $(POWER_DIR)/ce_slice.txt > $(JOB_TARGETS_BROKEN_DIR)/power_spare_more/ce_slice.txt
	! cmp -s $(POWER_DIR)/ce_slice.txt $(JOB_TARGETS_BROKEN_DIR)/power_spare_more/ce_slice.txt
	$(call expect_job_fail,$(JOB_TARGETS_RECORD),$(CELL_COUNT_DIR),$(JOB_TARGETS_BROKEN_DIR)/power_spare_more.txt,ce_slice: the cell count has [0-9]* spares with the cells that serve only them and the power split [0-9]*,$(JOB_TARGETS_BROKEN_DIR)/power_spare_more)
