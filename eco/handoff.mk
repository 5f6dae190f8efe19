# ----------------------------------------------------------------------------
# handoff.mk                      hand-off views and checks of release 1.1
# ----------------------------------------------------------------------------

# The views are written by flow/handoff.tcl, one session a view as for the
# release, with the flow pointed at the ECO's work folder and variant. The
# ECO's final database is taken as it stands, and make eco-final builds it.
ECO_HANDOFF_DIR       = $(abspath $(ECO_DIR)/handoff)
ECO_HANDOFF_WORK      = $(abspath $(ECO_DIR)/handoff_work)
ECO_HANDOFF_FILES     = $(patsubst $(HANDOFF_DIR)/%,$(ECO_HANDOFF_DIR)/%,$(HANDOFF_FILES))
ECO_HANDOFF_INPUTS    = $(addprefix $(ECO_LAYOUT_RESULTS)/6_final.,odb v spef gds)
ECO_HANDOFF_STAMP     = $(ECO_HANDOFF_WORK)/inputs.sha256
ECO_HANDOFF_VIEW_SDC  = $(ECO_HANDOFF_WORK)/htl_views.sdc
ECO_HANDOFF_DEF       = $(ECO_LAYOUT_FINAL)/$(TOP).def
ECO_HANDOFF_SIGNOFF  ?= $(BUILD)/signoff/eco1

# Session logs go to the hand-off's work folder, so that the ECO's own
# results and logs are only read.
ECO_HANDOFF_FLOW      = $(ECO_LAYOUT_FLOW) NUM_CORES=$(THREADS) LOG_DIR=$(ECO_HANDOFF_WORK)/logs
ECO_HANDOFF_SESSION   = $(ECO_HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff.tcl) HTL_HANDOFF_DIR=$(ECO_HANDOFF_DIR)

.PHONY: eco-handoff eco-handoff-content-check eco-handoff-readback eco-pin-table-check eco-pin-table-check-test

# ============================================================================
# Views
# ============================================================================

eco-handoff: $(ECO_HANDOFF_FILES)

# The ECO's results are named only in this stamp, never as prerequisites,
# because their own rules would run the ECO's synthesis and stage again.
$(ECO_HANDOFF_STAMP): eco-handoff-content-check
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	sha256sum $(ECO_HANDOFF_INPUTS) > $$new || { rm -f $$new; echo "eco-handoff: the ECO's final database is incomplete"; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(addprefix $(ECO_HANDOFF_DIR)/$(TOP).,gds v): $(ECO_HANDOFF_DIR)/$(TOP).%: $(ECO_HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(ECO_LAYOUT_RESULTS)/6_final.$* $@

# One extraction corner, copied under each corner's name as for the release
$(ECO_HANDOFF_DIR)/$(TOP)_%.spef: $(ECO_HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(ECO_LAYOUT_RESULTS)/6_final.spef $@

$(ECO_HANDOFF_DIR)/$(TOP).lef: flow/handoff.tcl $(ECO_HANDOFF_STAMP)
	mkdir -p $(@D)
	$(ECO_HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_abstract HTL_VIEW=abstract

$(ECO_HANDOFF_DIR)/$(TOP)_%.sdc: flow/handoff.tcl constraints/htl_%.sdc $(ECO_HANDOFF_STAMP)
	mkdir -p $(@D)
	$(ECO_HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_$* HTL_VIEW=$* HTL_VIEW_SDC=$(abspath constraints/htl_$*.sdc)

# The release's copy of these constraints lies in the release's work folder,
# which this file never writes, so the ECO keeps its own.
$(ECO_HANDOFF_VIEW_SDC): constraints/htl_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.lib: flow/handoff.tcl flow/config.mk $(ECO_HANDOFF_VIEW_SDC) $(ECO_HANDOFF_STAMP)
	mkdir -p $(@D)
	$(ECO_HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_$* HTL_VIEW=$* HTL_VIEW_SDC=$(ECO_HANDOFF_VIEW_SDC)

# ============================================================================
# Views read back against the ECO's DEF and sign-off run
# ============================================================================

ECO_READBACK_DIR = $(abspath $(ECO_DIR)/checks/handoff)

eco-handoff-readback: eco-handoff
	mkdir -p $(ECO_READBACK_DIR)
	python3 scripts/handoff_readback.py --groups $(ECO_READBACK_DIR)/groups.txt
	for corner in $(HANDOFF_CORNERS); do \
	  $(ECO_HANDOFF_FLOW) run RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_$$corner \
	    HTL_PORT_CORNER=$$corner HTL_PORT_GROUPS=$(ECO_READBACK_DIR)/groups.txt \
	    HTL_PORT_SDC=$(abspath constraints/htl_func.sdc) > $(ECO_READBACK_DIR)/block_$$corner.log 2>&1 \
	  || { tail -20 $(ECO_READBACK_DIR)/block_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_readback.py --handoff $(ECO_HANDOFF_DIR) --def $(ECO_HANDOFF_DEF) \
	  --signoff $(ECO_HANDOFF_SIGNOFF) --block $(ECO_READBACK_DIR) --sdc constraints/htl_func.sdc \
	  --build $(ECO_READBACK_DIR)

# ============================================================================
# Pins of the ECO against the release
# ============================================================================

ECO_PIN_RELEASE_DEF = $(LAYOUT_HOME)/final/$(TOP).def

eco-pin-table-check:
	python3 scripts/compare_pins.py --release $(ECO_PIN_RELEASE_DEF) --def $(ECO_HANDOFF_DEF)

# A copy of the ECO's pins with phy_rx_clk0 one M5 track east, which the
# check must refuse
eco-pin-table-check-test:
	python3 tests/checks/test_compare_pins.py --release $(ECO_PIN_RELEASE_DEF) --def $(ECO_HANDOFF_DEF) \
	  --build $(abspath $(ECO_DIR)/checks/pins_moved)
