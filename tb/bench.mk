# ----------------------------------------------------------------------------
# bench.mk                        testbench runs, latency and reset checks
# ----------------------------------------------------------------------------

# ============================================================================
# Sources
# ============================================================================

VERILATOR   ?= verilator
BENCH_DIR   := $(BUILD)/tb
BENCH_TOP   := htl_tb
BENCH_TESTS := workload widths unganged nonretry freq resets credits passpw small seqwrap ring skew
BENCH_SEED  ?= 1

# RTL in the design's compile order, then the project's own macro models
BENCH_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
              $(wildcard rtl/macros/*.v)
BENCH_FILES := tb/htl_tb_pkg.sv tb/htl_far_end.sv tb/htl_fabric.sv tb/htl_ring_master.sv tb/htl_tb.sv
BENCH_INC   := tb/htl_tb_runs.svh
CORE_PERIOD := 0.709

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -Itb

.PHONY: bench bench-seeds bench-misses bench-sim loopback latency latency-test reset-x reset-x-test

# ============================================================================
# Bench runs in Verilator, as sign-off builds them
# ============================================================================

$(BENCH_DIR)/vl/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INC) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/vl
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/vl/obj \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/vl/build.log 2>&1 \
	  || { grep -A4 "%Error" $(BENCH_DIR)/vl/build.log | head -40; exit 1; }

# Every run is kept and reported; the target fails if any run fails.
bench: $(BENCH_DIR)/vl/obj/V$(BENCH_TOP)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  $< +test=$$test +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/vl/$$test.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if tail -n 5 $(BENCH_DIR)/vl/$$test.log | grep -q "^BENCH PASS$$"; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf "%-10s %-5s %6d ms  %s\n" $$test $$verdict $$ms "$$(grep -h '^FIGURE' $(BENCH_DIR)/vl/$$test.log | grep -v cycles | tr '\n' ' ')"; \
	done; \
	exit $$failed

# Every run at seeds 1 to BENCH_SEEDS, BENCH_JOBS at a time. A run that fails
# is named with its seed; the target fails if any run fails or if no run ran.
BENCH_SEEDS ?= 20
BENCH_JOBS  ?= 3

bench-seeds: $(BENCH_DIR)/vl/obj/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/seeds
	@rm -f $(BENCH_DIR)/seeds/*.log
	@for test in $(BENCH_TESTS); do for seed in $$(seq 1 $(BENCH_SEEDS)); do echo "$$test $$seed"; done; done \
	  | xargs -P $(BENCH_JOBS) -n 2 sh -c '$< +test=$$0 +seed=$$1 +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/seeds/$$0_$$1.log 2>&1'
	@total=0; failed=0; \
	for log in $(BENCH_DIR)/seeds/*.log; do \
	  total=$$((total + 1)); \
	  if ! tail -n 5 $$log | grep -q "^BENCH PASS$$"; then failed=$$((failed + 1)); echo "FAIL $$(basename $$log .log)"; fi; \
	done; \
	echo "bench-seeds: $$failed of $$total runs failed, seeds 1 to $(BENCH_SEEDS)"; \
	test $$total -eq $$(( $(words $(BENCH_TESTS)) * $(BENCH_SEEDS) )) && test $$failed -eq 0

# ============================================================================
# Listed misses
# ============================================================================

# Runs that fail on the present RTL and stand as listed misses in the README,
# each as test@seeds:plusargs. Every run is reported, and an entry fails the
# target only if it passes at all its seeds, so that the list is brought up
# to date when the RTL changes. Both entries are the round robin at fab_rx_
# passing over a VC whose read-ahead ran dry, in the default workload and
# with packets of one to four data dwords.
BENCH_MISSES := workload@22,28,39,77 \
                workload@1-10:+vc_turn_packets=600:+vc_turn_longest=3

bench-misses: $(BENCH_DIR)/vl/obj/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/misses
	@rm -f $(BENCH_DIR)/misses/*.log
	@stale=0; \
	for entry in $(BENCH_MISSES); do \
	  test=$${entry%%@*}; rest=$${entry#*@}; seeds=$${rest%%:*}; \
	  case $$rest in *:*) args=$$(echo $${rest#*:} | tr ':' ' ');; *) args="";; esac; \
	  case $$seeds in *-*) seeds=$$(seq $${seeds%-*} $${seeds#*-});; *) seeds=$$(echo $$seeds | tr ',' ' ');; esac; \
	  failed=0; \
	  for seed in $$seeds; do \
	    log=$(BENCH_DIR)/misses/$${test}_$${seed}_$$(echo "$$args" | tr -cd '0-9_').log; \
	    $< +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD) $$args > $$log 2>&1; \
	    if tail -n 5 $$log | grep -q "^BENCH PASS$$"; then verdict=pass; \
	    else verdict="FAIL (listed miss)"; failed=$$((failed + 1)); fi; \
	    printf "%-10s seed %-3d %-44s %s\n" $$test $$seed "$$args" "$$verdict"; \
	  done; \
	  test $$failed -gt 0 || { echo "bench-misses: $$entry passes at every seed"; stale=1; }; \
	done; \
	test $$stale -eq 0 || { echo "bench-misses: a listed miss passes: update the list"; exit 1; }

# ============================================================================
# Bench runs in the four-state simulator
# ============================================================================

# The simulator's command line comes from the tools include (SIM_RUN, which
# takes the top module after it).
bench-sim:
	@test -n "$(SIM_RUN)" || { echo "bench-sim: SIM_RUN is not set by the tools include"; exit 1; }
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(SIM_RUN) $(BENCH_TOP) -I$(CURDIR)/tb $(abspath $(BENCH_RTL) $(BENCH_FILES)) \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/sim/$$test.log 2>&1; \
	  if tail -n 5 $(BENCH_DIR)/sim/$$test.log | grep -q "^BENCH PASS$$"; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf "%-10s %-5s\n" $$test $$verdict; \
	done; \
	exit $$failed

# ============================================================================
# Far-end model against itself
# ============================================================================

loopback:
	@mkdir -p $(BENCH_DIR)/loop
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module htl_loopback_tb -Mdir $(BENCH_DIR)/loop/obj \
	  tb/htl_tb_pkg.sv tb/htl_far_end.sv tb/htl_loopback_tb.sv > $(BENCH_DIR)/loop/build.log 2>&1
	$(BENCH_DIR)/loop/obj/Vhtl_loopback_tb | tee $(BENCH_DIR)/loop/run.log | tail -n 3
	@tail -n 5 $(BENCH_DIR)/loop/run.log | grep -q "^BENCH PASS$$"

# ============================================================================
# Latency probe and the four-state check after reset
# ============================================================================

# Every width and mode in the simulator of the tools include, four runs at
# a time.
LATENCY_JOBS ?= 4

latency:
	@test -n "$(SIM_RUN)" || { echo "latency: SIM_RUN is not set by the tools include"; exit 1; }
	python3 tests/latency/run_latency.py --sim-run "$(SIM_RUN)" --jobs $(LATENCY_JOBS) \
	  --build $(BENCH_DIR)/latency

# the latency check must fail on a missing case or a figure over its limit
latency-test:
	python3 tests/latency/test_run_latency.py

reset-x:
	@test -n "$(SIM_RUN)" || { echo "reset-x: SIM_RUN is not set by the tools include"; exit 1; }
	@mkdir -p $(BENCH_DIR)/reset_x
	$(SIM_RUN) htl_reset_x_tb $(abspath $(BENCH_RTL) tests/reset_x/htl_reset_x_tb.sv) \
	  > $(BENCH_DIR)/reset_x/run.log 2>&1; tail -n 2 $(BENCH_DIR)/reset_x/run.log
	@grep -q "^RESET X PASS$$" $(BENCH_DIR)/reset_x/run.log

# checked once before any clock edge, the outputs must show unknowns
reset-x-test:
	@test -n "$(SIM_RUN)" || { echo "reset-x-test: SIM_RUN is not set by the tools include"; exit 1; }
	@mkdir -p $(BENCH_DIR)/reset_x
	$(SIM_RUN) htl_reset_x_tb $(abspath $(BENCH_RTL) tests/reset_x/htl_reset_x_tb.sv) +before_reset \
	  > $(BENCH_DIR)/reset_x/before.log 2>&1; tail -n 2 $(BENCH_DIR)/reset_x/before.log
	@grep -q "^RESET X FAIL$$" $(BENCH_DIR)/reset_x/before.log
