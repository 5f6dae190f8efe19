# ----------------------------------------------------------------------------
# checks.mk                       the project's own target checks
# ----------------------------------------------------------------------------

# Inputs follow the layout stages of flow.mk; each can be named on the make
# command line (CHECK_DEF=..., CHECK_NETLIST=...).

CHECKS_DIR     ?= $(BUILD)/checks
CHECK_LAYOUT   ?= $(BUILD)/$(TOP)
CHECK_DEF      ?= $(CHECK_LAYOUT)/final/$(TOP).def
CHECK_NETLIST  ?= $(CHECK_LAYOUT)/final/$(TOP).v
CHECK_SDC      ?= constraints/$(TOP)_func.sdc
CHECK_CORNERS  ?= slow typical fast
CHECK_THREADS  ?= 4

.PHONY: check-slvt test-check-slvt

# ============================================================================
# SLVT share of cells
# ============================================================================

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

test-check-slvt:
	python3 tests/checks/test_slvt.py $(CHECK_NETLIST)
