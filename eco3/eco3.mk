# ----------------------------------------------------------------------------
# eco3.mk                         release 1.3, patched copy and layout
# ----------------------------------------------------------------------------

# Release 1.3 is release 1.2's RTL, bench and constraints (the patches of
# eco/ and eco2/) with the patches of eco3/ applied on top, in a copy of the
# project's files under the build folder. The copy is laid out again from synthesis with the project's
# own flow, in a build folder of its own; release 1.0 is never touched.
ECO3_DIR      := $(BUILD)/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_BUILD    := $(abspath $(ECO3_DIR)/build)
ECO3_RELEASE11 := $(ECO3_DIR)/rtl_1_1
ECO3_RELEASE  := $(ECO3_DIR)/rtl_1_2
ECO3_BASE11   := eco/rtl.patch eco/tb.patch
ECO3_BASE     := eco2/rtl.patch eco2/tb.patch eco2/constraints.patch
ECO3_PATCHES  := $(wildcard eco3/rtl.patch eco3/tb.patch eco3/constraints.patch eco3/flow.patch)
ECO3_TREES    := Makefile design.json rtl tb tests tools constraints flow scripts model
ECO3_STAMP    := $(ECO3_DIR)/src.sha256
ECO3_DESIGN   := $(ECO3_DIR)/design.json
ECO3_MAKE      = $(MAKE) --no-print-directory -C $(ECO3_SRC) BUILD=$(ECO3_BUILD) THREADS=$(THREADS)
ECO3_HOME     := $(ECO3_BUILD)/$(TOP)
ECO3_FINAL    := $(ECO3_HOME)/final
ECO3_BENCH    := $(ECO3_BUILD)/tb/vl/obj/Vhtl_tb

.PHONY: eco3-src eco3-synth eco3-place eco3-route eco3-final eco3-handoff
.PHONY: eco3-bench eco3-bench-seeds eco3-bench-misses eco3-latency eco3-reset-x eco3-rx-buffer
.PHONY: eco3-held-credits eco3-repairs eco3-vc-turn eco3-release-misses eco3-release11-misses eco3-release10-misses
.PHONY: eco3-check-layout eco3-equiv eco3-latency-netlist eco3-floorplan-check eco3-reset-x-netlist eco3-vc-turn-netlist
.PHONY: eco3-pin-table-check eco3-pin-table-check-test eco3-signoff-function eco3-picture eco3-handoff-readback

# ============================================================================
# Patched copy
# ============================================================================

# The copy is made again only when a file it is made from changes content.
# The RTL of releases 1.1 and 1.2 is kept beside it, so that the bench runs
# of each repair can be held to fail on the release before it. Steps that run side by side take a lock, so that no
# step copies while another reads the copy.
ECO3_COPY = find $(ECO3_TREES) $(ECO3_BASE11) $(ECO3_BASE) $(ECO3_PATCHES) eco3/eco3.mk scripts/eco_design.py -type f -print0 | sort -z \
  | xargs -0 sha256sum > $(ECO3_STAMP).new; \
  if cmp -s $(ECO3_STAMP).new $(ECO3_STAMP) && test -f $(ECO3_DESIGN); then rm $(ECO3_STAMP).new; else \
    rm -rf $(ECO3_SRC) $(ECO3_RELEASE11) $(ECO3_RELEASE) && mkdir -p $(ECO3_SRC) && cp -r $(ECO3_TREES) $(ECO3_SRC)/ && \
    for patch in $(ECO3_BASE11); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
    done && \
    cp -r $(ECO3_SRC)/rtl $(ECO3_RELEASE11) && \
    for patch in $(ECO3_BASE); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
    done && \
    cp -r $(ECO3_SRC)/rtl $(ECO3_RELEASE) && \
    for patch in $(ECO3_PATCHES); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
    done && \
    python3 scripts/eco_design.py --design design.json --copy $(ECO3_SRC) --out $(ECO3_DESIGN) && \
    mv $(ECO3_STAMP).new $(ECO3_STAMP) && echo "eco3: patched copy in $(ECO3_SRC)"; fi

$(ECO3_STAMP): content-check
	@mkdir -p $(@D)
	@flock $(ECO3_DIR)/copy.lock sh -c '$(ECO3_COPY)'

eco3-src: $(ECO3_STAMP)

# ============================================================================
# Layout of the patched RTL
# ============================================================================

# The project's own stages in the copy, each rerun only on changed content
eco3-synth: eco3-src
	$(ECO3_MAKE) synth

eco3-place: eco3-src
	$(ECO3_MAKE) place

eco3-route: eco3-src
	$(ECO3_MAKE) route

eco3-final: eco3-src
	$(ECO3_MAKE) gds

eco3-handoff: eco3-src
	$(ECO3_MAKE) handoff

# ============================================================================
# Bench, latency and reset checks on the patched RTL
# ============================================================================

eco3-bench: eco3-src
	$(ECO3_MAKE) bench

eco3-bench-seeds: eco3-src
	$(ECO3_MAKE) bench-seeds BENCH_SEEDS=$(BENCH_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

eco3-latency: eco3-src
	$(ECO3_MAKE) latency LATENCY_JOBS=$(LATENCY_JOBS)

eco3-reset-x: eco3-src
	$(ECO3_MAKE) reset-x

eco3-rx-buffer: eco3-src
	$(ECO3_MAKE) rx-buffer RX_BUFFER_EXPECT=clean

# The bench of release 1.3 has no listed miss on its own RTL.
eco3-bench-misses: eco3-src
	$(ECO3_MAKE) bench-misses BENCH_MISSES=

# The held-credit runs of release 1.1 at seeds 1 to ECO3_HELD_SEEDS
ECO3_HELD_SEEDS ?= 100
ECO3_HELD_TESTS := nonretry_fatal2 nonretry_held nonretry_open_held nonretry_early_fail nonretry_slots

eco3-held-credits: eco3-src
	$(ECO3_MAKE) BUILD=$(ECO3_BUILD)/held bench-seeds BENCH_TESTS="$(ECO3_HELD_TESTS)" \
	  BENCH_SEEDS=$(ECO3_HELD_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

# The runs of release 1.3's repairs at seeds 1 to ECO3_REPAIR_SEEDS
ECO3_REPAIR_SEEDS ?= 20
ECO3_REPAIR_TESTS := retrain_width_change discon_far_zeros

eco3-repairs: eco3-src
	$(ECO3_MAKE) bench-seeds BENCH_TESTS="$(ECO3_REPAIR_TESTS)" \
	  BENCH_SEEDS=$(ECO3_REPAIR_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

# The round-robin runs that release 1.0 fails, at seeds 1 to ECO3_VC_SEEDS of
# both traffic settings
ECO3_VC_SEEDS ?= 100
ECO3_VC_JOBS  ?= 4
ECO3_VC_DIR    = $(ECO3_BUILD)/tb/vc_turn

eco3-vc-turn: eco3-src
	@$(ECO3_MAKE) $(ECO3_BENCH)
	@mkdir -p $(ECO3_VC_DIR)
	@rm -f $(ECO3_VC_DIR)/*.log
	@for seed in $$(seq 1 $(ECO3_VC_SEEDS)); do echo "default $$seed"; echo "short $$seed"; done \
	  | xargs -P $(ECO3_VC_JOBS) -n 2 sh -c 'case $$0 in short) extra="+vc_turn_packets=600 +vc_turn_longest=3";; *) extra="";; esac; \
	    $(ECO3_BENCH) +test=workload +seed=$$1 +period_ns=$(CORE_PERIOD) $$extra > $(ECO3_VC_DIR)/$$0_$$1.log 2>&1'
	@total=0; failed=0; \
	for log in $(ECO3_VC_DIR)/*.log; do \
	  total=$$((total + 1)); \
	  if ! tail -n 5 $$log | grep -q "^BENCH PASS$$"; then failed=$$((failed + 1)); echo "FAIL $$(basename $$log .log)"; fi; \
	done; \
	echo "eco3-vc-turn: $$failed of $$total workload runs failed, seeds 1 to $(ECO3_VC_SEEDS), default and short packets"; \
	test $$total -eq $$((2 * $(ECO3_VC_SEEDS))) && test $$failed -eq 0

# Each run that the bench adds for a repair must fail on the RTL of the
# release before it: release 1.3's runs on release 1.2, and release 1.2's on
# release 1.1. Every entry is run, and an entry that passes fails the target.
ECO3_RELEASE_RTL     = $(abspath $(patsubst rtl/%,$(ECO3_RELEASE)/%,$(RTL_FILES)) $(wildcard $(ECO3_RELEASE)/macros/*.v))
ECO3_RELEASE_MISSES := retrain_width_change@1 discon_far_zeros@1

eco3-release-misses: eco3-src
	$(ECO3_MAKE) BUILD=$(ECO3_BUILD)/release bench-misses BENCH_RTL="$(ECO3_RELEASE_RTL)" \
	  BENCH_MISSES="$(ECO3_RELEASE_MISSES)"

ECO3_RELEASE11_RTL    = $(abspath $(patsubst rtl/%,$(ECO3_RELEASE11)/%,$(RTL_FILES)) $(wildcard $(ECO3_RELEASE11)/macros/*.v))
ECO3_RELEASE11_MISSES := discon_window@1 discon_linkup@1 discon_credits@1 quiet_retrain@1 quiet_freq@1 \
                        quiet_restart@1 retry_limit@1 ganged_change@1 ganged_join@1 retry_mode_first@1 \
                        ring_core_reset@1 nonretry_span@1

eco3-release11-misses: eco3-src
	$(ECO3_MAKE) BUILD=$(ECO3_BUILD)/release11 bench-misses BENCH_RTL="$(ECO3_RELEASE11_RTL)" \
	  BENCH_MISSES="$(ECO3_RELEASE11_MISSES)"

# The runs of release 1.0's listed misses, on release 1.0's RTL with the new
# bench
ECO3_RELEASE10_RTL    = $(abspath $(RTL_FILES) $(wildcard rtl/macros/*.v))
ECO3_RELEASE10_MISSES = workload@22,28,39,77 workload@1-10:+vc_turn_packets=600:+vc_turn_longest=3 \
                        nonretry_fatal2@1-10 nonretry_held@1-10 nonretry_open_held@1-10

eco3-release10-misses: eco3-src
	$(ECO3_MAKE) BUILD=$(ECO3_BUILD)/release10 bench-misses BENCH_RTL="$(ECO3_RELEASE10_RTL)" \
	  BENCH_MISSES="$(ECO3_RELEASE10_MISSES)"

# ============================================================================
# Checks of the new layout
# ============================================================================

# The checks read the layout that make eco3-final left and never name it as
# a prerequisite, since its rules would run the flow's last stages again,
# and CI runs some of these checks side by side.

eco3-check-layout: eco3-src
	$(ECO3_MAKE) check-layout CHECK_STAGE=final CHECK_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

eco3-equiv: eco3-src
	$(ECO3_MAKE) equiv EQUIV_NETLIST=$(ECO3_FINAL)/$(TOP).v EQUIV_THREADS=$(EQUIV_THREADS)

eco3-latency-netlist: eco3-src
	$(ECO3_MAKE) check-latency-netlist CHECK_LATENCY_NETLIST=$(ECO3_FINAL)/$(TOP).v LATENCY_JOBS=$(LATENCY_JOBS)

eco3-floorplan-check: eco3-src
	$(ECO3_MAKE) floorplan-check

eco3-reset-x-netlist: eco3-src
	python3 scripts/reset_x_netlist.py --netlist $(ECO3_FINAL)/$(TOP).v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --build $(ECO3_BUILD)/checks/reset_x

# The round robin on release 1.0's and release 1.3's routed netlists, seeds 1
# to ECO3_VC_NETLIST_SEEDS of both traffic settings: release 1.3 passes every
# run, and release 1.0 must fail some
ECO3_VC_NETLIST_SEEDS ?= 25

eco3-vc-turn-netlist: eco3-src
	python3 scripts/vc_turn_netlist.py --release $(LAYOUT_HOME)/final/$(TOP).v --eco $(ECO3_FINAL)/$(TOP).v \
	  --design $(ECO3_DESIGN) --macros $(ECO3_SRC)/rtl/macros/*.v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --seeds $(ECO3_VC_NETLIST_SEEDS) --jobs $(ECO3_VC_JOBS) --build $(ECO3_BUILD)/checks/vc_turn_netlist

# The pins of release 1.3 against release 1.0's, which chip integration
# placed against
ECO3_PIN_RELEASE_DEF = $(LAYOUT_HOME)/final/$(TOP).def

eco3-pin-table-check:
	python3 scripts/compare_pins.py --release $(ECO3_PIN_RELEASE_DEF) --def $(ECO3_FINAL)/$(TOP).def

# A copy of the new pins with phy_rx_clk0 one M5 track east, which the check
# must refuse
eco3-pin-table-check-test:
	python3 tests/checks/test_compare_pins.py --release $(ECO3_PIN_RELEASE_DEF) --def $(ECO3_FINAL)/$(TOP).def \
	  --build $(abspath $(ECO3_DIR)/checks/pins_moved)

# Sign-off's function checks of release 1.3
eco3-signoff-function: eco3-src
	$(SIGNOFF) run signoff/htl_eco3.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco3 -j $(THREADS)

eco3-picture: eco3-src
	$(ECO3_MAKE) picture

# The views of release 1.3 read back against its DEF and sign-off run
ECO3_HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/signoff/eco3)

eco3-handoff-readback: eco3-src
	$(ECO3_MAKE) handoff-readback HANDOFF_SIGNOFF=$(ECO3_HANDOFF_SIGNOFF)
