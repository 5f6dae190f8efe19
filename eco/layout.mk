# ----------------------------------------------------------------------------
# layout.mk                       functional ECO on the routed release
# ----------------------------------------------------------------------------

# make eco-layout [ECO_NETLIST=path/to/patched/htl.v]
#
# The release's routed database is taken as it stands in LAYOUT_RESULTS and
# is never written. The ECO stage runs as flow variant eco1 in a work folder
# of its own, so that the flow's GDS merge serves it unchanged.

# ============================================================================
# Settings
# ============================================================================

ECO_NETLIST          ?= $(abspath $(BUILD)/eco/build/$(TOP)/synth/$(TOP).v)
ECO_LAYOUT_DIR        = $(abspath $(BUILD)/eco)
ECO_LAYOUT_PATCH_DIR  = $(ECO_LAYOUT_DIR)/patch
ECO_LAYOUT_WORK       = $(ECO_LAYOUT_DIR)/work
ECO_LAYOUT_FINAL      = $(ECO_LAYOUT_DIR)/final
ECO_LAYOUT_VARIANT    = eco1
ECO_LAYOUT_PREFIX     = eco1_
ECO_LAYOUT_THREADS    = 8
ECO_LAYOUT_RESULTS    = $(ECO_LAYOUT_WORK)/results/asap7/$(TOP)/$(ECO_LAYOUT_VARIANT)

# Each kept net of the new netlist, with the registers that it clears or sets
ECO_LAYOUT_CLEARS     = u_rx_buffer0.hold_heads:u_rx_buffer0.head_ready_reg \
                        u_rx_buffer1.hold_heads:u_rx_buffer1.head_ready_reg
ECO_LAYOUT_SETS       = $(foreach buffer,0 1,$(foreach vc,0 1 2,\
                          u_rx_buffer$(buffer).spill_kept[$(vc)]:u_rx_buffer$(buffer).spill_pending_reg[$(vc)]))

# Registers whose D logic is copied whole, new registers, and registers that
# the patched RTL no longer has
ECO_LAYOUT_BUFFERS    = u_rx_buffer0 u_rx_buffer1
ECO_LAYOUT_REPLACES   = $(foreach buffer,$(ECO_LAYOUT_BUFFERS),$(addprefix $(buffer).,\
                          open_stale_reg open_frozen_reg leave_stale_reg leave_frozen_reg))
ECO_LAYOUT_ADDS       = $(foreach buffer,$(ECO_LAYOUT_BUFFERS),$(addprefix $(buffer).,\
                          slot_passed_reg slot_frozen_reg))
ECO_LAYOUT_REMOVES    = $(foreach buffer,$(ECO_LAYOUT_BUFFERS),$(addprefix $(buffer).,\
                          stale_valid_reg stale_end_reg frozen_valid_reg frozen_end_reg frozen_window_reg))

# A register outside the change whose D logic the patched synthesis mapped
# another way, so that the equivalence check leaves it undecided against the
# release's; its cone is taken from the patched netlist as well.
ECO_LAYOUT_ALIGNED    = u_tx_framer0.frame_data[22]

ECO_LAYOUT_RELEASE    = $(addprefix $(LAYOUT_RESULTS)/6_final.,odb sdc spef)
ECO_LAYOUT_LEFS       = $(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                        $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(ASAP7_LEF)/$(macro).lef)

ECO_LAYOUT_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(ECO_LAYOUT_WORK) FLOW_VARIANT=$(ECO_LAYOUT_VARIANT) \
                  NUM_CORES=$(ECO_LAYOUT_THREADS)

.PHONY: eco-layout eco-layout-content-check

eco-layout: $(addprefix $(ECO_LAYOUT_FINAL)/$(TOP).,odb def gds v sdc)

# ============================================================================
# Inputs, by content
# ============================================================================

# The stamp is rewritten only when a checksum or setting differs, so the ECO
# reruns on changed content, not on dates.
ECO_LAYOUT_STAMP = $(ECO_LAYOUT_PATCH_DIR)/inputs.sha256

$(ECO_LAYOUT_STAMP): eco-layout-content-check $(ECO_NETLIST) $(ECO_LAYOUT_RELEASE)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(ECO_NETLIST) $(ECO_LAYOUT_RELEASE) scripts/eco_patch.py flow/eco.tcl \
	    flow/config.mk flow/parasitics.tcl; \
	  echo "settings $(ECO_LAYOUT_PREFIX) $(ECO_LAYOUT_CLEARS) $(ECO_LAYOUT_SETS)"; \
	  echo "registers $(ECO_LAYOUT_REPLACES) $(ECO_LAYOUT_ADDS) $(ECO_LAYOUT_REMOVES) $(ECO_LAYOUT_ALIGNED)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ============================================================================
# Patch
# ============================================================================

ECO_LAYOUT_PATCH  = $(ECO_LAYOUT_PATCH_DIR)/patch.tcl
ECO_LAYOUT_RECORD = $(ECO_LAYOUT_PATCH_DIR)/changes.txt

$(ECO_LAYOUT_PATCH): $(ECO_LAYOUT_STAMP)
	$(PYTHON) scripts/eco_patch.py --netlist $(ECO_NETLIST) --lef $(ECO_LAYOUT_LEFS) \
	  $(foreach clear,$(ECO_LAYOUT_CLEARS),--clear $(subst :, ,$(clear))) \
	  $(foreach set,$(ECO_LAYOUT_SETS),--set $(subst :, ,$(set))) \
	  $(addprefix --replace ,$(ECO_LAYOUT_REPLACES) $(ECO_LAYOUT_ALIGNED)) $(addprefix --add ,$(ECO_LAYOUT_ADDS)) \
	  $(addprefix --remove ,$(ECO_LAYOUT_REMOVES)) \
	  --prefix $(ECO_LAYOUT_PREFIX) --tcl $@ --record $(ECO_LAYOUT_RECORD)

# ============================================================================
# ECO stage and GDS
# ============================================================================

ECO_LAYOUT_OUTPUTS = $(addprefix $(ECO_LAYOUT_RESULTS)/6_final.,odb def v sdc spef)

# Old results go first, so that a failed stage leaves none behind.
$(ECO_LAYOUT_OUTPUTS) &: $(ECO_LAYOUT_PATCH)
	rm -f $(ECO_LAYOUT_OUTPUTS) $(ECO_LAYOUT_RESULTS)/6_final.gds
	$(ECO_LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  HTL_ECO_BASE=$(LAYOUT_RESULTS) HTL_ECO_PATCH=$(ECO_LAYOUT_PATCH)

$(ECO_LAYOUT_RESULTS)/6_final.gds: $(ECO_LAYOUT_RESULTS)/6_final.def
	$(ECO_LAYOUT_FLOW) do-gds

$(ECO_LAYOUT_FINAL)/$(TOP).%: $(ECO_LAYOUT_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Swept gates against the sign-off exceptions
# ============================================================================

ECO_LAYOUT_CHANGES = $(ECO_LAYOUT_WORK)/reports/asap7/$(TOP)/$(ECO_LAYOUT_VARIANT)/6_eco_changes.rpt

.PHONY: eco-frozen-except test-eco-frozen-except

# The [frozen] exceptions of the ECO level name every gate that the stage
# swept, and no other.
eco-frozen-except: eco-layout
	$(PYTHON) scripts/eco_frozen_except.py --changes $(ECO_LAYOUT_CHANGES) --toml signoff/htl_eco1.toml --check

# A copy of the configuration that lacks one swept gate must fail the check.
test-eco-frozen-except: eco-layout
	@mkdir -p $(ECO_LAYOUT_DIR)/checks
	@awk '/# begin swept gates/ {print; getline; sub(/"[^"]*", /, ""); print; next} {print}' \
	  signoff/htl_eco1.toml > $(ECO_LAYOUT_DIR)/checks/htl_eco1_short.toml
	@if $(PYTHON) scripts/eco_frozen_except.py --changes $(ECO_LAYOUT_CHANGES) \
	    --toml $(ECO_LAYOUT_DIR)/checks/htl_eco1_short.toml --check; then \
	  echo "test-eco-frozen-except: FAIL, a missing gate was not found"; exit 1; \
	else echo "test-eco-frozen-except: PASS, the missing gate was found"; fi
