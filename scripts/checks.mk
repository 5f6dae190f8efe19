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

# The simulator's command line comes from the tools include; it takes the
# top module, then the files and plusargs.
CHECK_SIM_RUN  ?= $(SIM_RUN)

.PHONY: check-slvt test-check-slvt check-scan test-check-scan

# ============================================================================
# SLVT share of cells
# ============================================================================

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

test-check-slvt:
	python3 tests/checks/test_slvt.py $(CHECK_NETLIST)

# ============================================================================
# Scan shift through every chain
# ============================================================================

check-scan:
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) \
	  --sim-run "$(CHECK_SIM_RUN)" --build $(CHECKS_DIR)/scan

test-check-scan:
	python3 tests/scan_shift/test_bad_chains.py $(CHECK_NETLIST) --sim-run "$(CHECK_SIM_RUN)"
