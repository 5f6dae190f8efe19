# ----------------------------------------------------------------------------
# model.mk                        Murphi protocol models of retry and credits
# ----------------------------------------------------------------------------

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODELS        := link_messages replay_pipeline

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16

# ============================================================================
# Verifiers
# ============================================================================

# A state without any enabled rule is a deadlock. Progress beyond that is a
# liveness property of each model.
$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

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
	grep -E "cover .* hit|No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	test $$status -eq 0

# ============================================================================
# Counterexamples
# ============================================================================

# Each model with one rule changed must fail with its own message, so that
# the properties are seen to catch the faults which the rules prevent. One
# thread searches, so the first counterexample and its trace repeat.
COUNTER_DIR := $(MODEL_DIR)/counterexamples

.PHONY: model-counterexamples

model-counterexamples:
	mkdir -p $(COUNTER_DIR)
	python3 model/counterexamples.py $(COUNTER_DIR) > $(COUNTER_DIR)/names
	@failed=0; \
	for name in $$(cat $(COUNTER_DIR)/names); do \
	  base=$(COUNTER_DIR)/$$name; \
	  if ! $(RUMUR) --quiet --threads 1 --pack-state off \
	        --deadlock-detection stuck --output $$base.c $$base.m \
	     || ! $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; then \
	    echo "$$name: verifier not built"; failed=1; continue; \
	  fi; \
	  timeout $(MODEL_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  status=$$?; \
	  figures=$$(grep -E "states, .* rules fired" $$base.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && grep -A2 "error trace for the error" $$base.log | grep -qF "$$(cat $$base.expect)"; then \
	    echo "$$name: $$(cat $$base.expect), $$figures"; \
	  else \
	    echo "$$name: expected failure not seen, exit $$status, $$figures"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
