# ----------------------------------------------------------------------------
# eco2.mk                         release 1.2, patched copy and layout
# ----------------------------------------------------------------------------

# Release 1.2 is release 1.1's RTL and bench (the patches of eco/) with the
# patches of eco2/ applied on top, in a copy of the project's files under the
# build folder. The copy is laid out again from synthesis with the project's
# own flow, in a build folder of its own; release 1.0 is never touched.
ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_BUILD    := $(abspath $(ECO2_DIR)/build)
ECO2_RELEASE  := $(ECO2_DIR)/rtl_1_1
ECO2_BASE     := eco/rtl.patch eco/tb.patch
ECO2_PATCHES  := $(wildcard eco2/rtl.patch eco2/tb.patch eco2/constraints.patch)
ECO2_TREES    := Makefile design.json rtl tb tests tools constraints flow scripts model
ECO2_STAMP    := $(ECO2_DIR)/src.sha256
ECO2_DESIGN   := $(ECO2_DIR)/design.json
ECO2_MAKE      = $(MAKE) --no-print-directory -C $(ECO2_SRC) BUILD=$(ECO2_BUILD) THREADS=$(THREADS)
ECO2_HOME     := $(ECO2_BUILD)/$(TOP)
ECO2_FINAL    := $(ECO2_HOME)/final
ECO2_BENCH    := $(ECO2_BUILD)/tb/vl/obj/Vhtl_tb

.PHONY: eco2-src eco2-synth eco2-place eco2-route eco2-final eco2-handoff
.PHONY: eco2-bench eco2-bench-seeds eco2-bench-misses eco2-latency eco2-reset-x eco2-rx-buffer
.PHONY: eco2-held-credits eco2-vc-turn eco2-release-misses eco2-release10-misses
.PHONY: eco2-check-layout eco2-equiv eco2-latency-netlist eco2-floorplan-check eco2-reset-x-netlist eco2-vc-turn-netlist
.PHONY: eco2-pin-table-check eco2-pin-table-check-test eco2-signoff-function eco2-picture eco2-handoff-readback

# ============================================================================
# Patched copy
# ============================================================================

# The copy is made again only when a file it is made from changes content.
# Release 1.1's RTL is kept beside it, so that the new bench runs can be
# held to fail there. Steps that run side by side take a lock, so that no
# step copies while another reads the copy.
ECO2_COPY = find $(ECO2_TREES) $(ECO2_BASE) $(ECO2_PATCHES) eco2/eco2.mk scripts/eco_design.py -type f -print0 | sort -z \
  | xargs -0 sha256sum > $(ECO2_STAMP).new; \
  if cmp -s $(ECO2_STAMP).new $(ECO2_STAMP) && test -f $(ECO2_DESIGN); then rm $(ECO2_STAMP).new; else \
    rm -rf $(ECO2_SRC) $(ECO2_RELEASE) && mkdir -p $(ECO2_SRC) && cp -r $(ECO2_TREES) $(ECO2_SRC)/ && \
    for patch in $(ECO2_BASE); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
    done && \
    cp -r $(ECO2_SRC)/rtl $(ECO2_RELEASE) && \
    for patch in $(ECO2_PATCHES); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
    done && \
    python3 scripts/eco_design.py --design design.json --copy $(ECO2_SRC) --out $(ECO2_DESIGN) && \
    mv $(ECO2_STAMP).new $(ECO2_STAMP) && echo "eco2: patched copy in $(ECO2_SRC)"; fi

$(ECO2_STAMP): content-check
	@mkdir -p $(@D)
	@flock $(ECO2_DIR)/copy.lock sh -c '$(ECO2_COPY)'

eco2-src: $(ECO2_STAMP)

# ============================================================================
# Layout of the patched RTL
# ============================================================================

# The project's own stages in the copy, each rerun only on changed content
eco2-synth: eco2-src
	$(ECO2_MAKE) synth

eco2-place: eco2-src
	$(ECO2_MAKE) place

eco2-route: eco2-src
	$(ECO2_MAKE) route

eco2-final: eco2-src
	$(ECO2_MAKE) gds

eco2-handoff: eco2-src
	$(ECO2_MAKE) handoff

# ============================================================================
# Bench, latency and reset checks on the patched RTL
# ============================================================================

eco2-bench: eco2-src
	$(ECO2_MAKE) bench

eco2-bench-seeds: eco2-src
	$(ECO2_MAKE) bench-seeds BENCH_SEEDS=$(BENCH_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

eco2-latency: eco2-src
	$(ECO2_MAKE) latency LATENCY_JOBS=$(LATENCY_JOBS)

eco2-reset-x: eco2-src
	$(ECO2_MAKE) reset-x

eco2-rx-buffer: eco2-src
	$(ECO2_MAKE) rx-buffer RX_BUFFER_EXPECT=clean

# The bench of release 1.2 has no listed miss on its own RTL.
eco2-bench-misses: eco2-src
	$(ECO2_MAKE) bench-misses BENCH_MISSES=

# The held-credit runs of release 1.1 at seeds 1 to ECO2_HELD_SEEDS
ECO2_HELD_SEEDS ?= 100
ECO2_HELD_TESTS := nonretry_fatal2 nonretry_held nonretry_open_held nonretry_early_fail nonretry_slots

eco2-held-credits: eco2-src
	$(ECO2_MAKE) BUILD=$(ECO2_BUILD)/held bench-seeds BENCH_TESTS="$(ECO2_HELD_TESTS)" \
	  BENCH_SEEDS=$(ECO2_HELD_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

# The round-robin runs that release 1.0 fails, at seeds 1 to ECO2_VC_SEEDS of
# both traffic settings
ECO2_VC_SEEDS ?= 100
ECO2_VC_JOBS  ?= 4
ECO2_VC_DIR    = $(ECO2_BUILD)/tb/vc_turn

eco2-vc-turn: eco2-src
	@$(ECO2_MAKE) $(ECO2_BENCH)
	@mkdir -p $(ECO2_VC_DIR)
	@rm -f $(ECO2_VC_DIR)/*.log
	@for seed in $$(seq 1 $(ECO2_VC_SEEDS)); do echo "default $$seed"; echo "short $$seed"; done \
	  | xargs -P $(ECO2_VC_JOBS) -n 2 sh -c 'case $$0 in short) extra="+vc_turn_packets=600 +vc_turn_longest=3";; *) extra="";; esac; \
	    $(ECO2_BENCH) +test=workload +seed=$$1 +period_ns=$(CORE_PERIOD) $$extra > $(ECO2_VC_DIR)/$$0_$$1.log 2>&1'
	@total=0; failed=0; \
	for log in $(ECO2_VC_DIR)/*.log; do \
	  total=$$((total + 1)); \
	  if ! tail -n 5 $$log | grep -q "^BENCH PASS$$"; then failed=$$((failed + 1)); echo "FAIL $$(basename $$log .log)"; fi; \
	done; \
	echo "eco2-vc-turn: $$failed of $$total workload runs failed, seeds 1 to $(ECO2_VC_SEEDS), default and short packets"; \
	test $$total -eq $$((2 * $(ECO2_VC_SEEDS))) && test $$failed -eq 0

# Each run that release 1.2's bench adds for a repair must fail on release
# 1.1's RTL; every entry is run and an entry that passes fails the target.
ECO2_RELEASE_RTL     = $(abspath $(patsubst rtl/%,$(ECO2_RELEASE)/%,$(RTL_FILES)) $(wildcard $(ECO2_RELEASE)/macros/*.v))
ECO2_RELEASE_MISSES := discon_window@1 discon_linkup@1 discon_credits@1 quiet_retrain@1 quiet_freq@1 \
                       quiet_restart@1 retry_limit@1 ganged_change@1 ganged_join@1 retry_mode_first@1 \
                       ring_core_reset@1 nonretry_span@1

eco2-release-misses: eco2-src
	$(ECO2_MAKE) BUILD=$(ECO2_BUILD)/release bench-misses BENCH_RTL="$(ECO2_RELEASE_RTL)" \
	  BENCH_MISSES="$(ECO2_RELEASE_MISSES)"

# The runs of release 1.0's listed misses, on release 1.0's RTL with the new
# bench
ECO2_RELEASE10_RTL    = $(abspath $(RTL_FILES) $(wildcard rtl/macros/*.v))
ECO2_RELEASE10_MISSES = workload@22,28,39,77 workload@1-10:+vc_turn_packets=600:+vc_turn_longest=3 \
                        nonretry_fatal2@1-10 nonretry_held@1-10 nonretry_open_held@1-10

eco2-release10-misses: eco2-src
	$(ECO2_MAKE) BUILD=$(ECO2_BUILD)/release10 bench-misses BENCH_RTL="$(ECO2_RELEASE10_RTL)" \
	  BENCH_MISSES="$(ECO2_RELEASE10_MISSES)"

# ============================================================================
# Checks of the new layout
# ============================================================================

# The checks read the layout that make eco2-final left and never name it as
# a prerequisite, since its rules would run the flow's last stages again,
# and CI runs some of these checks side by side.

eco2-check-layout: eco2-src
	$(ECO2_MAKE) check-layout CHECK_STAGE=final CHECK_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

eco2-equiv: eco2-src
	$(ECO2_MAKE) equiv EQUIV_NETLIST=$(ECO2_FINAL)/$(TOP).v EQUIV_THREADS=$(EQUIV_THREADS)

eco2-latency-netlist: eco2-src
	$(ECO2_MAKE) check-latency-netlist CHECK_LATENCY_NETLIST=$(ECO2_FINAL)/$(TOP).v LATENCY_JOBS=$(LATENCY_JOBS)

eco2-floorplan-check: eco2-src
	$(ECO2_MAKE) floorplan-check

eco2-reset-x-netlist: eco2-src
	python3 scripts/reset_x_netlist.py --netlist $(ECO2_FINAL)/$(TOP).v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --build $(ECO2_BUILD)/checks/reset_x

# The round robin on release 1.0's and release 1.2's routed netlists, seeds 1
# to ECO2_VC_NETLIST_SEEDS of both traffic settings: release 1.2 passes every
# run, and release 1.0 must fail some
ECO2_VC_NETLIST_SEEDS ?= 25

eco2-vc-turn-netlist: eco2-src
	python3 scripts/vc_turn_netlist.py --release $(LAYOUT_HOME)/final/$(TOP).v --eco $(ECO2_FINAL)/$(TOP).v \
	  --design $(ECO2_DESIGN) --macros $(ECO2_SRC)/rtl/macros/*.v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --seeds $(ECO2_VC_NETLIST_SEEDS) --jobs $(ECO2_VC_JOBS) --build $(ECO2_BUILD)/checks/vc_turn_netlist

# The pins of release 1.2 against release 1.0's, which chip integration
# placed against
ECO2_PIN_RELEASE_DEF = $(LAYOUT_HOME)/final/$(TOP).def

eco2-pin-table-check:
	python3 scripts/compare_pins.py --release $(ECO2_PIN_RELEASE_DEF) --def $(ECO2_FINAL)/$(TOP).def

# A copy of the new pins with phy_rx_clk0 one M5 track east, which the check
# must refuse
eco2-pin-table-check-test:
	python3 tests/checks/test_compare_pins.py --release $(ECO2_PIN_RELEASE_DEF) --def $(ECO2_FINAL)/$(TOP).def \
	  --build $(abspath $(ECO2_DIR)/checks/pins_moved)

# Sign-off's function checks of release 1.2
eco2-signoff-function: eco2-src
	$(SIGNOFF) run signoff/htl_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco2 -j $(THREADS)

eco2-picture: eco2-src
	$(ECO2_MAKE) picture

# The views of release 1.2 read back against its DEF and sign-off run
ECO2_HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/signoff/eco2)

eco2-handoff-readback: eco2-src
	$(ECO2_MAKE) handoff-readback HANDOFF_SIGNOFF=$(ECO2_HANDOFF_SIGNOFF)
