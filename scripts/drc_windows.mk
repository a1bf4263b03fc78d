# Sign-off's DRC on the final layouts with further draws of its windows, and the windows read in all

DRC_SEEDS ?= 2 3 4 5
DRC_RECORD_DIR := $(BUILD)/checks_drc
DRC_LEVELS := ce_slice ce_top

.PHONY: drc-seeds drc-windows drc-windows-faults

# One run of the drc check a seed and level, each in its own folder
drc-seeds:
	@status=0; \
	for level in $(DRC_LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only drc --seed $$seed -j $(THREADS) \
	      --out $(BUILD)/signoff/$$level.drc_seed$$seed || status=1; \
	  done; \
	done; \
	exit $$status

# The whole sign-off run's draw first, then each seed's
drc-windows:
	@mkdir -p $(DRC_RECORD_DIR)
	@status=0; \
	for level in $(DRC_LEVELS); do \
	  runs="--run whole=$(BUILD)/signoff/$$level"; \
	  for seed in $(DRC_SEEDS); do runs="$$runs --run seed$$seed=$(BUILD)/signoff/$$level.drc_seed$$seed"; done; \
	  $(STREAM_PYTHON) scripts/drc_windows.py $$runs --out $(DRC_RECORD_DIR)/$$level.txt || status=1; \
	done; \
	exit $$status

# A run folder without its report must stop the record.
drc-windows-faults:
	@mkdir -p $(DRC_RECORD_DIR)/broken/drc
	@rm -f $(DRC_RECORD_DIR)/broken/report.json
	@if $(STREAM_PYTHON) scripts/drc_windows.py --run broken=$(DRC_RECORD_DIR)/broken \
		--out $(DRC_RECORD_DIR)/broken.txt > $(DRC_RECORD_DIR)/broken.log 2>&1; then \
		echo "record passed on a missing report"; exit 1; fi
	@grep -q "missing .*report.json" $(DRC_RECORD_DIR)/broken.log && echo "failed as expected: $(DRC_RECORD_DIR)/broken.log"
