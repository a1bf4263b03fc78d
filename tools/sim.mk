# Testbench runs in the simulator (poppy), one per line of tb/plusargs.txt

SIM_DIR := $(BUILD)/tb/sim
SIM_FILES := $(SIM_DIR)/files.f

.PHONY: bench-sim

$(SIM_FILES): rtl/slice/files.f rtl/top/files.f tb/files.f
	mkdir -p $(SIM_DIR)
	ls rtl/models/*.sv > $@
	cat rtl/slice/files.f rtl/top/files.f tb/files.f >> $@

bench-sim: $(SIM_FILES)
	@status=0; seed=1; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  poppy sim -f $(SIM_FILES) --top ce_top_tb --seed $$seed --threads 1 --build-threads 4 $$args +period_ns=0.943 > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$code, see $$log)"; status=1; \
	  fi; \
	  seed=$$((seed + 1)); \
	done < tb/plusargs.txt; \
	exit $$status

# The dump-latency bench, whose fabric takes W before AW and holds AWREADY and B as scripted
.PHONY: bench-latency

bench-latency: $(SIM_FILES)
	@log=$(SIM_DIR)/latency.log; \
	poppy sim -f $(SIM_FILES) --top ce_latency_tb --seed 1 --threads 1 --build-threads 4 \
	  tests/ce_latency_tb.sv +test=latency +period_ns=0.943 > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  echo "pass  latency"; \
	else \
	  echo "FAIL  latency (exit $$code, see $$log)"; exit 1; \
	fi
