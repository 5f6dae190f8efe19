# ----------------------------------------------------------------------------
# eco.mk                          functional ECO 1, patched copy and checks
# ----------------------------------------------------------------------------

# Release 1.0 is built from the project's own files. The ECO applies its
# patches to a copy of those files under the build folder and runs the
# project's targets there, with a build folder of its own.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_BUILD   := $(abspath $(ECO_DIR)/build)
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_TREES   := Makefile design.json rtl tb tests tools constraints flow scripts model
ECO_STAMP   := $(ECO_DIR)/src.sha256
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_MAKE     = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) THREADS=$(THREADS)
ECO_NETLIST := $(ECO_BUILD)/$(TOP)/synth/$(TOP).v

.PHONY: eco-src eco-synth eco-bench eco-bench-seeds eco-vc-turn eco-latency eco-reset-x
.PHONY: eco-bench-misses eco-held-credits eco-release-misses eco-equiv eco-check-layout eco-latency-netlist eco-floorplan-check
.PHONY: eco-final eco-signoff-function eco-rx-buffer eco-picture eco-reset-x-netlist eco-vc-turn-netlist

# ============================================================================
# Patched copy
# ============================================================================

# The copy is made again only when a file it is made from changes content.
# Steps that run side by side take a lock, so that no step copies while
# another reads the copy.
ECO_COPY = find $(ECO_TREES) $(ECO_PATCHES) eco/eco.mk scripts/eco_design.py -type f -print0 | sort -z \
  | xargs -0 sha256sum > $(ECO_STAMP).new; \
  if cmp -s $(ECO_STAMP).new $(ECO_STAMP) && test -f $(ECO_DESIGN); then rm $(ECO_STAMP).new; else \
    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_TREES) $(ECO_SRC)/ && \
    for patch in $(ECO_PATCHES); do \
      patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
    done && \
    python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $(ECO_DESIGN) && \
    mv $(ECO_STAMP).new $(ECO_STAMP) && echo "eco: patched copy in $(ECO_SRC)"; fi

$(ECO_STAMP): content-check
	@mkdir -p $(@D)
	@flock $(ECO_DIR)/copy.lock sh -c '$(ECO_COPY)'

eco-src: $(ECO_STAMP)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

eco-synth: eco-src
	$(ECO_MAKE) synth

$(ECO_NETLIST): eco-synth

# ============================================================================
# Bench, latency and reset checks on the patched RTL
# ============================================================================

ECO_BENCH := $(ECO_BUILD)/tb/vl/obj/Vhtl_tb

eco-bench: eco-src
	$(ECO_MAKE) bench

eco-bench-seeds: eco-src
	$(ECO_MAKE) bench-seeds BENCH_SEEDS=$(BENCH_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

eco-latency: eco-src
	$(ECO_MAKE) latency LATENCY_JOBS=$(LATENCY_JOBS)

eco-reset-x: eco-src
	$(ECO_MAKE) reset-x

# The receive buffer's unit bench on the patched RTL, held to the clean
# verdict with the allowances of its runner
eco-rx-buffer: eco-src
	$(ECO_MAKE) rx-buffer RX_BUFFER_EXPECT=clean

# The round-robin cases that release 1.0 lists as misses, and seeds 1 to
# ECO_VC_SEEDS of both traffic settings, must all pass on the patched RTL.
ECO_VC_SEEDS ?= 100
ECO_VC_JOBS  ?= 4
ECO_VC_DIR    = $(ECO_BUILD)/tb/vc_turn

eco-vc-turn: eco-src
	@$(ECO_MAKE) $(ECO_BENCH)
	@mkdir -p $(ECO_VC_DIR)
	@rm -f $(ECO_VC_DIR)/*.log
	@for seed in $$(seq 1 $(ECO_VC_SEEDS)); do echo "default $$seed"; echo "short $$seed"; done \
	  | xargs -P $(ECO_VC_JOBS) -n 2 sh -c 'case $$0 in short) extra="+vc_turn_packets=600 +vc_turn_longest=3";; *) extra="";; esac; \
	    $(ECO_BENCH) +test=workload +seed=$$1 +period_ns=$(CORE_PERIOD) $$extra > $(ECO_VC_DIR)/$$0_$$1.log 2>&1'
	@total=0; failed=0; \
	for log in $(ECO_VC_DIR)/*.log; do \
	  total=$$((total + 1)); \
	  if ! tail -n 5 $$log | grep -q "^BENCH PASS$$"; then failed=$$((failed + 1)); echo "FAIL $$(basename $$log .log)"; fi; \
	done; \
	echo "eco-vc-turn: $$failed of $$total workload runs failed, seeds 1 to $(ECO_VC_SEEDS), default and short packets"; \
	test $$total -eq $$((2 * $(ECO_VC_SEEDS))) && test $$failed -eq 0

# The patched bench has no listed miss on the ECO's RTL; the target checks
# that the list is empty and stays so.
eco-bench-misses: eco-src
	$(ECO_MAKE) bench-misses

# The non-retry credit runs of design review rows D3, E5 and F1, three of
# which fail on release 1.0, must pass on the patched RTL at seeds 1 to
# ECO_HELD_SEEDS, with the runs that put packets of a failing window into the
# buffer before the previous window's check (into every slot of both buffers
# in nonretry_slots).
ECO_HELD_SEEDS ?= 100
ECO_HELD_TESTS := nonretry_fatal2 nonretry_held nonretry_open_held nonretry_early_fail nonretry_slots

eco-held-credits: eco-src
	$(ECO_MAKE) BUILD=$(ECO_BUILD)/held bench-seeds BENCH_TESTS="$(ECO_HELD_TESTS)" \
	  BENCH_SEEDS=$(ECO_HELD_SEEDS) BENCH_JOBS=$(BENCH_JOBS)

# The patched bench on the release RTL, whose listed misses are the
# round-robin runs as well
ECO_RELEASE_RTL    = $(abspath $(RTL_FILES) $(wildcard rtl/macros/*.v))
ECO_RELEASE_MISSES = workload@22,28,39,77 workload@1-10:+vc_turn_packets=600:+vc_turn_longest=3 \
                     nonretry_fatal2@1-10 nonretry_held@1-10 nonretry_open_held@1-10

eco-release-misses: eco-src
	$(ECO_MAKE) BUILD=$(ECO_BUILD)/release bench-misses BENCH_RTL="$(ECO_RELEASE_RTL)" \
	  BENCH_MISSES="$(ECO_RELEASE_MISSES)"

# ============================================================================
# Layout of the ECO and its checks
# ============================================================================

include eco/layout.mk

ECO_FINAL   := $(abspath $(ECO_DIR)/final)
ECO_CHECKS   = CHECK_LAYOUT=$(abspath $(ECO_DIR)) CHECK_STAGE=final \
               CHECK_RESULTS=$(ECO_LAYOUT_RESULTS) CHECK_REPORTS=$(abspath $(ECO_DIR)/work/reports/asap7/$(TOP)/eco1) \
               CHECK_ROUTE_DB=$(ECO_LAYOUT_RESULTS)/6_final.odb

eco-final: eco-synth eco-layout

# The netlist of the ECO against the patched RTL, in two proofs: the patched
# RTL's synthesized netlist against the RTL, and the ECO's netlist against
# that netlist. The ECO's netlist keeps the release's logic outside the
# change, which its synthesis mapped otherwise than the patched one, and a
# proof straight from the RTL found no relation between the registers.
eco-equiv: eco-final
	$(ECO_MAKE) equiv EQUIV_THREADS=$(EQUIV_THREADS)
	$(ECO_MAKE) equiv-netlists EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_THREADS=$(EQUIV_THREADS)

eco-check-layout: eco-final
	$(ECO_MAKE) check-layout $(ECO_CHECKS) CHECK_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

eco-latency-netlist: eco-final
	$(ECO_MAKE) check-latency-netlist CHECK_LATENCY_NETLIST=$(ECO_FINAL)/$(TOP).v LATENCY_JOBS=$(LATENCY_JOBS)

# The round robin on release 1.0's and the ECO's routed netlists, seeds 1 to
# ECO_VC_NETLIST_SEEDS of both traffic settings: the ECO passes every run,
# and release 1.0 must fail some
ECO_VC_NETLIST_SEEDS ?= 25

eco-vc-turn-netlist: eco-final
	python3 scripts/vc_turn_netlist.py --release $(LAYOUT_HOME)/final/$(TOP).v --eco $(ECO_FINAL)/$(TOP).v \
	  --design $(ECO_DESIGN) --macros $(ECO_SRC)/rtl/macros/*.v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --seeds $(ECO_VC_NETLIST_SEEDS) --jobs $(ECO_VC_JOBS) --build $(ECO_BUILD)/checks/vc_turn_netlist

# The four-state reset check on the ECO's routed netlist
eco-reset-x-netlist: eco-final
	python3 scripts/reset_x_netlist.py --netlist $(ECO_FINAL)/$(TOP).v \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sim-run "$(SIM_RUN)" \
	  --build $(ECO_BUILD)/checks/reset_x

# The floorplan and scan targets, held to the ECO's layout
eco-floorplan-check: eco-final
	python3 flow/check_floorplan.py --config flow/config.mk --lef $(LAYOUT_LEFS) \
	  --floorplan-def $(LAYOUT_HOME)/floorplan/$(TOP).def --placed-def $(ECO_FINAL)/$(TOP).def

# Sign-off's function checks at the ECO level
eco-signoff-function: eco-src
	$(SIGNOFF) run signoff/htl_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco1 -j $(THREADS)

# The layout with the ECO's new cells picked out
eco-picture: eco-final
	QT_QPA_PLATFORM=offscreen HTL_DEF_IN=$(ECO_FINAL)/$(TOP).def HTL_PICTURE=$(abspath $(ECO_DIR))/eco_cells.png \
	  HTL_PICTURE_WIDTH=$(PICTURE_WIDTH) HTL_PICTURE_HIGHLIGHT='$(ECO_LAYOUT_PREFIX)* u_rx_buffer*.slot_*' ASAP7_LEF=$(ASAP7_LEF) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Hand-off views of release 1.1 and their checks
include eco/handoff.mk
