# ----------------------------------------------------------------------------
# rx_buffer.mk                    receive buffer settings in the simulator
# ----------------------------------------------------------------------------

# The simulator's command line comes from the tools include (SIM_RUN, which
# takes the top module after it). The RTL is the design's own unless
# RX_BUFFER_RTL names other files, memory models included.
RX_BUFFER_DIR      ?= $(BUILD)/tb/rx_buffer
RX_BUFFER_TEST_DIR ?= $(BUILD)/tb/rx_buffer_test
RX_BUFFER_RTL      ?=
RX_BUFFER_EXPECT   ?= release-faults
RX_BUFFER_JOBS     ?= 4
RX_BUFFER_RUN       = python3 tests/rx_buffer/run_rx_buffer.py --sim-run "$(SIM_RUN)" --jobs $(RX_BUFFER_JOBS) \
                      $(if $(RX_BUFFER_RTL),--rtl $(RX_BUFFER_RTL))

.PHONY: rx-buffer rx-buffer-test

# ============================================================================
# Settings and seeds against the expected verdict
# ============================================================================

# The release RTL must show its listed faults, so that the list is brought
# up to date when the RTL changes; patched RTL runs with
# RX_BUFFER_EXPECT=clean.
rx-buffer:
	@test -n "$(SIM_RUN)" || { echo "rx-buffer: SIM_RUN is not set by the tools include"; exit 1; }
	$(RX_BUFFER_RUN) --expect $(RX_BUFFER_EXPECT) --build $(RX_BUFFER_DIR)

# ============================================================================
# Wrong verdicts the runner must give
# ============================================================================

# The release RTL judged clean must fail on its data errors and pass-overs.
# Its logs with the data errors taken out and one summary cut off must fail
# the release's own expectation.
rx-buffer-test:
	@test -n "$(SIM_RUN)" || { echo "rx-buffer-test: SIM_RUN is not set by the tools include"; exit 1; }
	@rm -rf $(RX_BUFFER_TEST_DIR) && mkdir -p $(RX_BUFFER_TEST_DIR)
	! $(RX_BUFFER_RUN) --expect clean --setting rollback --setting short-packets \
	  --build $(RX_BUFFER_TEST_DIR)/runs > $(RX_BUFFER_TEST_DIR)/clean.log
	grep "^FAIL" $(RX_BUFFER_TEST_DIR)/clean.log
	grep -q "^FAIL rollback: [0-9]* data errors$$" $(RX_BUFFER_TEST_DIR)/clean.log
	grep -q "^FAIL short-packets: [0-9]* pass-overs, 0 allowed$$" $(RX_BUFFER_TEST_DIR)/clean.log
	cp -r $(RX_BUFFER_TEST_DIR)/runs $(RX_BUFFER_TEST_DIR)/planted
	sed -i -e '/ERROR .* dword/d' -e 's/data_errors=[0-9]*/data_errors=0/' $(RX_BUFFER_TEST_DIR)/planted/rollback/*.log
	sed -i '/^SUMMARY/,$$d' $(RX_BUFFER_TEST_DIR)/planted/short-packets/seed_1.log
	! $(RX_BUFFER_RUN) --expect release-faults --setting rollback --setting short-packets \
	  --logs $(RX_BUFFER_TEST_DIR)/planted > $(RX_BUFFER_TEST_DIR)/planted.log
	grep "^FAIL" $(RX_BUFFER_TEST_DIR)/planted.log
	grep -q "^FAIL rollback: no data errors: the listed fault does not show, update the list$$" $(RX_BUFFER_TEST_DIR)/planted.log
	grep -q "^FAIL short-packets: no complete summary at seeds 1$$" $(RX_BUFFER_TEST_DIR)/planted.log
