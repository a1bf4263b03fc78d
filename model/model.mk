# Protocol models, run by hand outside CI

MODEL_DIR := $(BUILD)/model
MODEL_SOURCE ?= model/murphi
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODELS := ce_ring ce_slice_pipe

# The ring model checks progress with a liveness property, and its idle
# rules would look like stutter. The slice model has no liveness property
# (its proof does not finish within the limit), so a state that no rule
# changes is reported as a deadlock.
ce_ring_DEADLOCK := stuck
ce_slice_pipe_DEADLOCK := stuttering

.PHONY: model model-tools $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# rumur is installed from the Debian packages when it is missing
model-tools:
	@command -v rumur >/dev/null 2>&1 || { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; } || true
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v gcc >/dev/null 2>&1 || { echo "model: gcc is not installed" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not installed" >&2; exit 1; }

.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only if it ends within the limit and says that it found no error.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.verifier | model-tools
	@rm -f $(MODEL_DIR)/$*.log
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: did not finish in $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: verifier exited with $$status, see $(MODEL_DIR)/$*.log" >&2; exit 1; fi; \
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: no result in $(MODEL_DIR)/$*.log" >&2; exit 1; }
	@grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*/model $*: /'
