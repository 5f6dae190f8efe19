# ----------------------------------------------------------------------------
# Makefile                        build, test and sign-off targets
# ----------------------------------------------------------------------------

TOP      ?= htl
BUILD    ?= build
THREADS  ?= 8
SIGNOFF  ?= signoff
CONFIG   := signoff/$(TOP).toml

.PHONY: all ci ci-times test-ci-times ci-signoff-function signoff signoff-release signoff-eco3 signoff-early lock-check help

all: synth

# ============================================================================
# Parts
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tests/rx_buffer/rx_buffer.mk
-include model/model.mk
-include scripts/checks.mk
-include eco3/eco3.mk

# ============================================================================
# Sign-off
# ============================================================================

lock-check:
	$(SIGNOFF) lock

# The layout is brought up to date first, so that one call from a clean
# checkout builds and signs off the block. The stages rerun only where their
# inputs' content has changed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

# Both levels are signed off, one after the other: release 1.3, laid out
# again from its patched copy (htl_eco3), and release 1.0 (htl).
signoff: gds eco3-final
	$(SIGNOFF) run signoff/htl_eco3.toml -D build=$(BUILD) --out $(BUILD)/signoff/eco3 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-release: gds
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco3: gds eco3-final
	$(SIGNOFF) run signoff/htl_eco3.toml -D build=$(BUILD) --out $(BUILD)/signoff/eco3 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-early:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/$(TOP)/place/$(TOP).def --out $(BUILD)/signoff/early -j $(THREADS)

# ============================================================================
# Continuous integration
# ============================================================================

# Bench, coverage and mutants on every landing
ci-signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

# Steps, their groups, threads and pending keys stand in scripts/ci_checks.py.
ci:
	python3 scripts/ci_checks.py --logs $(BUILD)/ci

# The step times of the last CI run into the README's CI table
ci-times:
	python3 scripts/ci_times.py --times $(BUILD)/ci/times.csv --readme README.rst

test-ci-times:
	python3 tests/checks/test_ci_times.py

help:
	@echo "make ci | synth | floorplan | place | cts | route | final | gds | handoff | bench | model | signoff"
