# ----------------------------------------------------------------------------
# tools.mk                        tool commands, synthesis and equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Tool commands
# ============================================================================

SYNTH     ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
SIM       ?= poppy
SIM_THREADS ?= 1
SIM_RUN   ?= $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top
EQUIV     ?= eqcheck
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME

# ============================================================================
# Sources
# ============================================================================

# The RTL files in compile order, as the design description lists them. The
# memory models stand in for the macros in simulation only.
DESIGN_JSON ?= design.json
RTL_FILES   ?= $(filter-out rtl/macros/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null))

# ============================================================================
# Synthesis
# ============================================================================

# The netlist is named by its absolute path, as the flow's include names it,
# so that a layout stage rebuilds it when the RTL has changed.
SYNTH_DIR     := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(abspath $(SYNTH_DIR)/htl.v)
SYNTH_SDC     ?= constraints/$(TOP)_func.sdc

.PHONY: synth equiv equiv-netlists content-check

synth: $(SYNTH_NETLIST)

# Synthesis reruns when its inputs' content changes, not their dates: the
# stamp is rewritten only when a checksum differs.
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): content-check
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_summary.txt

# ============================================================================
# Equivalence
# ============================================================================

# The synthesized netlist by default; CI names the routed one.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# Layout may give flops the SLVT view, which synthesis never reads.
EQUIV_EXTRA_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
EQUIV_DIR     := $(BUILD)/$(TOP)/equiv
EQUIV_CLOCKS  := core_clk phy_rx_clk0 phy_rx_clk1 phy_rx_clk2 phy_rx_clk3 phy_tx_clk ring_clk
EQUIV_THREADS ?= 4

# eqcheck refuses paths through symbolic links, so it runs in the real folder.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	{ cat $(SYNTH_DIR)/libraries.txt; printf '%s\n' $(EQUIV_EXTRA_LIBS); } > $(EQUIV_DIR)/libraries.txt
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck/prepare.py --run-dir $(EQUIV_DIR) --top $(TOP) --netlist $(EQUIV_NETLIST) \
	  --hints $(SYNTH_DIR)/hints --libraries $(EQUIV_DIR)/libraries.txt --findings $(EQUIV_DIR)/in/ref.found \
	  --remove-port scan_out \
	  $(addprefix --clock ,$(EQUIV_CLOCKS)) --threads $(EQUIV_THREADS)
	cd $$(readlink -f $(EQUIV_DIR)) && /usr/bin/time -f "eqcheck took %e s" $(EQUIV) --config job.yaml

# A netlist against another netlist, such as the ECO's routed netlist against
# the synthesized netlist of the same RTL, whose own proof against the RTL is
# the equiv target above
EQUIV_GOLDEN      ?= $(SYNTH_NETLIST)
EQUIV_NETLIST_DIR := $(BUILD)/$(TOP)/equiv_netlists

equiv-netlists: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	rm -rf $(EQUIV_NETLIST_DIR)
	mkdir -p $(EQUIV_NETLIST_DIR)/in
	{ cat $(SYNTH_DIR)/libraries.txt; printf '%s\n' $(EQUIV_EXTRA_LIBS); } > $(EQUIV_NETLIST_DIR)/libraries.txt
	$(PYTHON) tools/eqcheck/prepare.py --run-dir $(EQUIV_NETLIST_DIR) --top $(TOP) --netlist $(EQUIV_NETLIST) \
	  --golden-netlist $(EQUIV_GOLDEN) --libraries $(EQUIV_NETLIST_DIR)/libraries.txt --remove-port scan_out \
	  $(addprefix --clock ,$(EQUIV_CLOCKS)) --threads $(EQUIV_THREADS)
	cd $$(readlink -f $(EQUIV_NETLIST_DIR)) && /usr/bin/time -f "eqcheck took %e s" $(EQUIV) --config job.yaml
