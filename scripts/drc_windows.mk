# Sign-off's DRC on the final layouts with further draws of its windows, and the windows read in all

# The draw favours windows with standard cells, so further seeds add fewer new windows each time.
# These are the seeds of the release record.
DRC_SEEDS_ce_slice ?= 2 3 4 5 6 7 8 9 10
DRC_SEEDS_ce_top ?= 2 3 4 5 6 7 8 9 10 11 12
DRC_SEEDS_ce_top_eco ?= 2 3 4
DRC_RECORD_DIR := $(BUILD)/checks_drc
# The released top, whose folder and configuration share a name
DRC_LEVELS ?= ce_slice $(RELEASE_TOP_SIGNOFF)
DRC_MACROS_ce_slice := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
DRC_MACROS_ce_top := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/ce_slice.lef
DRC_MACROS_ce_top_eco := $(DRC_MACROS_ce_top)

.PHONY: drc-seeds drc-windows drc-windows-faults

# One run of the drc check a seed and level, each in its own folder
drc-seeds:
	@status=0; \
	$(foreach level,$(DRC_LEVELS),for seed in $(or $(DRC_SEEDS),$(DRC_SEEDS_$(level))); do \
	  $(SIGNOFF) run signoff/$(level).toml --only drc --seed $$seed -j $(THREADS) \
	    --out $(BUILD)/signoff/$(level).drc_seed$$seed || status=1; \
	done;) \
	exit $$status

# The whole sign-off run's draw first, then the release run's and each seed's, with the windows that
# lie under macros or hardened blocks marked
drc-windows:
	@mkdir -p $(DRC_RECORD_DIR)
	@status=0; \
	$(foreach level,$(DRC_LEVELS),$(STREAM_PYTHON) scripts/drc_windows.py --run whole=$(BUILD)/signoff/$(level) \
	  --run release=$(BUILD)/signoff/$(level).release \
	  $(foreach seed,$(or $(DRC_SEEDS),$(DRC_SEEDS_$(level))),--run seed$(seed)=$(BUILD)/signoff/$(level).drc_seed$(seed)) \
	  --def $(BUILD)/$(level)/final.def $(addprefix --lef ,$(DRC_MACROS_$(level))) \
	  --out $(DRC_RECORD_DIR)/$(level).txt || status=1;) \
	exit $$status

# A run folder without its report must stop the record.
drc-windows-faults:
	@mkdir -p $(DRC_RECORD_DIR)/broken/drc
	@rm -f $(DRC_RECORD_DIR)/broken/report.json
	@if $(STREAM_PYTHON) scripts/drc_windows.py --run broken=$(DRC_RECORD_DIR)/broken \
		--out $(DRC_RECORD_DIR)/broken.txt > $(DRC_RECORD_DIR)/broken.log 2>&1; then \
		echo "record passed on a missing report"; exit 1; fi
	@grep -q "missing .*report.json" $(DRC_RECORD_DIR)/broken.log && echo "failed as expected: $(DRC_RECORD_DIR)/broken.log"
