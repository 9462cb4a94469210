# Protocol models

MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD_DIR ?= build/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

MODELS := nbu_messages nbu_pipeline
MODEL_BINARIES := $(MODELS:%=$(BUILD_DIR)/%)
MODEL_LOGS := $(MODELS:%=$(BUILD_DIR)/%.log)

# The message model has a rule that keeps the finished state live, so a stuck
# state is a deadlock. The pipeline model ticks the clock in every state and
# checks progress with its liveness property instead.
$(BUILD_DIR)/nbu_messages.c: MODEL_DEADLOCK := stuck
$(BUILD_DIR)/nbu_pipeline.c: MODEL_DEADLOCK := stuttering

.PHONY: model
model: $(MODEL_LOGS)

$(BUILD_DIR):
	mkdir -p $@

# Generate the verifiers
$(MODELS:%=$(BUILD_DIR)/%.c): $(BUILD_DIR)/%.c: $(MODEL_SOURCE)%.m | $(BUILD_DIR)
	@echo "model: generating $*"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) \
	  --pack-state off --output $@ $<

# Compile them
$(MODEL_BINARIES): $(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Run each one and fail unless it finished without an error
$(MODEL_LOGS): $(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1; status=$$?; \
	grep -v '^[[:space:]]*thread' $@.partial | tail -n 6; \
	echo "model: $* took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.partial; then \
	  echo "model: $* FAILED, see $@.partial"; exit 1; fi
	@mv $@.partial $@
	@echo "model: $* passed"
