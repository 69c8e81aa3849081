# Murphi models of the bank protocol

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := bank_messages bank_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: all models passed"

# Generate and compile each checker
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the checker for $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run a checker; a time-out, a deadlock or any error fails the target
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.checker
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@(timeout $(MODEL_SECONDS) ./$< 2>&1; echo "model: exit status $$?") | tee $(MODEL_BUILD)/$*.log
	@grep -q "^model: exit status 0$$" $(MODEL_BUILD)/$*.log || { echo "model: $* FAILED (see $(MODEL_BUILD)/$*.log)"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model: $* FAILED (no verdict)"; exit 1; }
	@echo "model: $* passed, $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
