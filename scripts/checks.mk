# ----------------------------------------------------------------------------
# checks.mk                       the project's own target checks
# ----------------------------------------------------------------------------

# Inputs follow the layout stages of flow.mk; each can be named on the make
# command line (CHECK_DEF=..., CHECK_NETLIST=...). CI stops after routing
# and sets CHECK_STAGE=route.

CHECKS_DIR     ?= $(BUILD)/checks
CHECK_LAYOUT   ?= $(BUILD)/$(TOP)
CHECK_STAGE    ?= final
CHECK_DEF      ?= $(CHECK_LAYOUT)/$(CHECK_STAGE)/$(TOP).def
CHECK_NETLIST  ?= $(abspath $(CHECK_LAYOUT)/$(CHECK_STAGE)/$(TOP).v)
CHECK_SDC      ?= constraints/$(TOP)_func.sdc
CHECK_CORNERS  ?= slow typical fast
CHECK_THREADS  ?= 4
CHECK_JOBS     ?= 1
CHECK_RESULTS  ?= $(CHECK_LAYOUT)/work/results/asap7/$(TOP)/base
CHECK_REPORTS  ?= $(CHECK_LAYOUT)/work/reports/asap7/$(TOP)/base
CHECK_ROUTE_DB ?= $(CHECK_RESULTS)/5_route.odb

# The simulator's command line comes from the tools include; it takes the
# top module, then the files and plusargs.
CHECK_SIM_RUN  ?= $(SIM_RUN)

# The latency cases run on the routed netlist by default; another netlist
# can be named instead (CHECK_LATENCY_NETLIST=...).
CHECK_LATENCY_NETLIST ?= $(CHECK_NETLIST)

.PHONY: test-check-utilization check-clock test-check-clock check-slvt test-check-slvt check-scan test-check-scan
.PHONY: check-latency-netlist test-check-latency-netlist check-layout check-all test-checks
.PHONY: check-route test-check-route routed-netlist

# ============================================================================
# Netlist of the routed stage
# ============================================================================

# The flow writes a netlist only when it finishes, so the routed stage's is
# written here from its database, without taps, fill and decaps.
ROUTED_NETLIST     = $(abspath $(CHECK_LAYOUT)/route/$(TOP).v)
CHECK_NETLIST_RULE = $(filter $(ROUTED_NETLIST),$(CHECK_NETLIST))

$(ROUTED_NETLIST): $(CHECK_RESULTS)/5_route.odb scripts/write_routed_netlist.tcl
	mkdir -p $(dir $@)
	HTL_DB_IN=$< HTL_NETLIST_OUT=$@ $(PNR_EXE) -no_init -exit scripts/write_routed_netlist.tcl \
	  > $(dir $@)write_netlist.log 2>&1 || { tail -5 $(dir $@)write_netlist.log; exit 1; }

# CI writes it right after routing, since the layout checks and the
# equivalence check read it side by side.
routed-netlist: $(ROUTED_NETLIST)

# ============================================================================
# Core clock insertion and skew, every corner
# ============================================================================

CLOCK_DIR     = $(CHECKS_DIR)/clock
CLOCK_CORNERS = $(addprefix check-clock-,$(CHECK_CORNERS))

# Parasitics are extracted once from the DEF, into a file named after the
# DEF's stage so that another stage's DEF is never read with them. The file
# appears only when extraction has finished.
CLOCK_SPEF = $(CLOCK_DIR)/$(notdir $(patsubst %/,%,$(dir $(abspath $(CHECK_DEF))))).spef

$(CLOCK_SPEF): $(CHECK_DEF) scripts/check_clock.tcl
	mkdir -p $(@D)
	HTL_CHECK_STEP=extract HTL_CHECK_DEF=$(CHECK_DEF) HTL_CHECK_SPEF=$@.part \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl \
	  > $(CLOCK_DIR)/extract.log 2>&1 || { tail -5 $(CLOCK_DIR)/extract.log; exit 1; }
	mv $@.part $@

# One openroad session for each corner, side by side under make -j
.PHONY: $(CLOCK_CORNERS)
$(CLOCK_CORNERS): check-clock-%: $(CLOCK_SPEF)
	python3 scripts/check_clock.py --def $(CHECK_DEF) --spef $(CLOCK_SPEF) --sdc $(CHECK_SDC) \
	  --corners $* --threads $(CHECK_THREADS) --build $(CLOCK_DIR)

check-clock: $(CLOCK_CORNERS)

test-check-clock:
	python3 tests/checks/test_clock.py --layout-report $(CHECKS_DIR)/clock/slow.sinks

# ============================================================================
# Utilization at placement start
# ============================================================================

# The floorplan check of the flow measures it; this only shows that check
# failing on a crowded core.
test-check-utilization:
	python3 tests/checks/test_utilization.py --floorplan-def $(CHECK_LAYOUT)/floorplan/$(TOP).def \
	  --placed-def $(CHECK_LAYOUT)/place/$(TOP).def

# ============================================================================
# SLVT share of cells
# ============================================================================

check-slvt: $(CHECK_NETLIST_RULE)
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

test-check-slvt:
	python3 tests/checks/test_slvt.py $(CHECK_NETLIST)

# ============================================================================
# Scan shift through every chain
# ============================================================================

check-scan: $(CHECK_NETLIST_RULE)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) \
	  --sim-run "$(CHECK_SIM_RUN)" --build $(CHECKS_DIR)/scan

test-check-scan:
	python3 tests/scan_shift/test_bad_chains.py $(CHECK_NETLIST) --sim-run "$(CHECK_SIM_RUN)"

# ============================================================================
# Receive and replay latency on the netlist, every case
# ============================================================================

# The RTL runs beside it for comparison; only the netlist is judged.
check-latency-netlist: $(filter $(ROUTED_NETLIST),$(CHECK_LATENCY_NETLIST))
	python3 scripts/check_latency_netlist.py --netlist $(CHECK_LATENCY_NETLIST) \
	  --sim-run "$(CHECK_SIM_RUN)" --jobs $(LATENCY_JOBS) --build $(CHECKS_DIR)/latency

test-check-latency-netlist: latency-test

# ============================================================================
# Routed layout against the CI rules
# ============================================================================

# Always the routed stage, in the flow's corners and constraints; an item
# that signoff/pending lists is reported open.
check-route:
	python3 scripts/check_route.py --db $(CHECK_ROUTE_DB) \
	  --drc-report $(CHECK_REPORTS)/5_route_drc.rpt --pnr "$(PNR_EXE)" \
	  --threads $(CHECK_THREADS) --build $(CHECKS_DIR)/route

test-check-route:
	python3 tests/checks/test_route.py --db $(CHECK_RESULTS)/5_route.odb \
	  --def $(CHECK_LAYOUT)/route/$(TOP).def --drc-report $(CHECK_REPORTS)/5_route_drc.rpt \
	  --pnr "$(PNR_EXE)" --threads $(CHECK_THREADS) --build $(CHECKS_DIR)/route_test

# ============================================================================
# Worst endpoints of a sign-off run, by path class
# ============================================================================

WORST_SIGNOFF ?= $(BUILD)/signoff/full

.PHONY: worst-endpoints test-worst-endpoints

worst-endpoints:
	python3 scripts/worst_endpoints.py $(WORST_SIGNOFF) $(TOP) --out $(CHECKS_DIR)/worst_endpoints.rst

test-worst-endpoints:
	python3 tests/checks/test_worst_endpoints.py

# ============================================================================
# Groups
# ============================================================================

# Every check of a group runs and is reported; the group fails if any did.
LAYOUT_CHECKS = check-route check-clock check-slvt check-scan
ALL_CHECKS    = $(LAYOUT_CHECKS) check-latency-netlist
CHECK_TESTS   = test-check-utilization test-check-clock test-check-slvt test-check-scan test-check-latency-netlist \
                test-check-route test-worst-endpoints

define run_each
	@failed=0; for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target FAILED"; failed=1; }; \
	done; exit $$failed
endef

# The layout's own checks, without the workload runs. They are independent,
# so CHECK_JOBS of them run at once with CHECK_THREADS threads each. Every
# check runs (-k), and the lines of each are printed together when it ends.
check-layout:
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target $(LAYOUT_CHECKS)

check-all:
	$(call run_each,$(ALL_CHECKS))

test-checks:
	$(call run_each,$(CHECK_TESTS))

# ============================================================================
# Hand-off: view read-back, PHY pin table, bus plan and cells per unit
# ============================================================================

# The tables name the run whose layout they were measured on; a sign-off run
# on that layout gives the port figures that the views are read against.
LAYOUT_RUN      ?= 015
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_SOURCE   = the routed layout of run $(LAYOUT_RUN)
BUS_DIR          = $(CHECKS_DIR)/bus

.PHONY: handoff-readback test-handoff-readback pin-table check-pin-order test-pin-table bus-plan unit-cells
.PHONY: handoff-checks

# The routed block is timed at its ports in the flow's timer, one session a
# corner, so that the read-back can tell the view's own differences from
# those between the flow's timing and sign-off's.
READBACK_DIR = $(CHECKS_DIR)/handoff

handoff-readback: handoff
	mkdir -p $(READBACK_DIR)
	python3 scripts/handoff_readback.py --groups $(READBACK_DIR)/groups.txt
	for corner in $(HANDOFF_CORNERS); do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_$$corner \
	    HTL_PORT_CORNER=$$corner HTL_PORT_GROUPS=$(abspath $(READBACK_DIR)/groups.txt) \
	    HTL_PORT_SDC=$(abspath constraints/htl_func.sdc) > $(READBACK_DIR)/block_$$corner.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/block_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_readback.py --handoff $(HANDOFF_DIR) --def $(CHECK_DEF) \
	  --signoff $(HANDOFF_SIGNOFF) --block $(READBACK_DIR) --sdc constraints/htl_func.sdc --build $(READBACK_DIR)

# A copy of the views whose LEF moves core_clk by 1 um, which the read-back
# must refuse.
test-handoff-readback: handoff
	rm -rf $(CHECKS_DIR)/handoff_moved && mkdir -p $(CHECKS_DIR)/handoff_moved
	for view in $(HANDOFF_FILES); do ln -s $$view $(CHECKS_DIR)/handoff_moved/; done
	rm $(CHECKS_DIR)/handoff_moved/$(TOP).lef
	awk '/^  PIN core_clk$$/ {moved = 1} moved && $$1 == "RECT" {$$2 += 1; $$4 += 1; moved = 0} {print}' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(CHECKS_DIR)/handoff_moved/$(TOP).lef
	! python3 scripts/handoff_readback.py --handoff $(CHECKS_DIR)/handoff_moved --def $(CHECK_DEF) \
	  --signoff $(HANDOFF_SIGNOFF) --block $(READBACK_DIR) --sdc constraints/htl_func.sdc --corners fast \
	  --build $(CHECKS_DIR)/handoff_moved_check > $(CHECKS_DIR)/handoff_moved.log
	grep "^FAIL" $(CHECKS_DIR)/handoff_moved.log
	grep -q "^FAIL 1 pins differ in layer or place, first \['core_clk'\]" $(CHECKS_DIR)/handoff_moved.log

pin-table:
	python3 scripts/pin_table.py --def $(CHECK_DEF) --document doc/integration.rst \
	  --source "$(HANDOFF_SOURCE)" --csv $(CHECKS_DIR)/pin_table.csv

check-pin-order:
	python3 scripts/pin_table.py --def $(CHECK_DEF)

# The forwarded clock of byte lane 0 and its last CTL pin trade places in a
# copy of the DEF's pins, which the table's check must refuse.
test-pin-table:
	mkdir -p $(CHECKS_DIR)
	sed -n '1,/^END PINS/p' $(CHECK_DEF) \
	  | sed -e 's/phy_rx_clk0 /held_name /g' -e 's/phy_rx_ctl0\[7\] /phy_rx_clk0 /g' \
	        -e 's/held_name /phy_rx_ctl0[7] /g' > $(CHECKS_DIR)/pins_swapped.def
	! python3 scripts/pin_table.py --def $(CHECKS_DIR)/pins_swapped.def > $(CHECKS_DIR)/pins_swapped.log
	grep "^FAIL" $(CHECKS_DIR)/pins_swapped.log
	grep -q "^FAIL position 39: phy_rx_clk0 where the lane order has phy_rx_ctl0\[7\]" $(CHECKS_DIR)/pins_swapped.log

bus-plan:
	mkdir -p $(BUS_DIR)
	python3 scripts/bus_plan.py --stages $(BUS_DIR)/stages.txt
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/bus_plan.tcl) RUN_LOG_NAME_STEM=bus_plan \
	  HTL_BUS_STAGES=$(abspath $(BUS_DIR)/stages.txt) HTL_BUS_PATHS=$(abspath $(BUS_DIR)/paths.txt) \
	  HTL_BUS_SDC=$(abspath constraints/htl_func.sdc) > $(BUS_DIR)/session.log 2>&1 \
	  || { tail -20 $(BUS_DIR)/session.log; exit 1; }
	python3 scripts/bus_plan.py --paths $(BUS_DIR)/paths.txt --def $(CHECK_DEF) \
	  --document doc/specification.rst --source "$(HANDOFF_SOURCE)"

unit-cells:
	python3 scripts/unit_cells.py --synthesized $(SYNTH_NETLIST) --routed $(CHECK_NETLIST) \
	  --lef $(LAYOUT_LEFS) --document doc/specification.rst \
	  --source "the synthesized and routed netlists of run $(LAYOUT_RUN)"

# The hand-off's checks and their failing cases; the tables are rewritten
# only by their own targets.
handoff-checks:
	$(call run_each,handoff-readback check-pin-order test-handoff-readback test-pin-table)
