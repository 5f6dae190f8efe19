# ============================================================================
# model.mk
# Murphi protocol models of retry and credits
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        := link_messages replay_pipeline

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

# A state without any enabled rule is a deadlock. Progress beyond that is a
# liveness property of each model.
$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run that hits the time limit or cannot start fails like a counterexample.
.PHONY: model $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_DIR)/%.c

model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -A3 "error trace for the error" $(MODEL_DIR)/$*.log | head -n 4; \
	echo "$*: exit $$status, $$((end - start)) s wall"; \
	grep -E "No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	test $$status -eq 0
