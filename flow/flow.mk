# ----------------------------------------------------------------------------
# flow.mk                         layout stages from netlist to GDS
# ----------------------------------------------------------------------------

LAYOUT_HOME     = $(abspath $(BUILD)/$(TOP))
LAYOUT_WORK     = $(LAYOUT_HOME)/work
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_NETLIST ?= $(abspath $(BUILD)/$(TOP)/synth/$(TOP).v)
LAYOUT_SDC      = $(abspath constraints/htl_flow.sdc)
FLOORPLAN_DIR   = $(LAYOUT_HOME)/floorplan
FLOORPLAN_TCL   = $(FLOORPLAN_DIR)/htl_floorplan.tcl
FLOORPLAN_MK    = $(FLOORPLAN_DIR)/htl_outline.mk
ASAP7_LEF       = $(FLOW_HOME)/platforms/asap7/lef
OPENROAD       ?= openroad

# The netlist and constraints are copied in by the rules below; -o keeps the
# flow from trying to synthesize them again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PNR_EXE) \
  HTL_FLOORPLAN_TCL=$(FLOORPLAN_TCL) \
  HTL_FLOORPLAN_MK=$(FLOORPLAN_MK) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_DEF = HTL_DB_IN=$(1) HTL_DEF_OUT=$(2) $(PNR_EXE) -no_init -exit flow/write_def.tcl

.PHONY: floorplan place cts route final gds picture early-def layout-inputs
.PHONY: floorplan-check floorplan-check-test layout-script

# ============================================================================
# Inputs
# ============================================================================

# A copy that equals the layout's own input is left alone, so that the
# stages rerun on changed content only.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.*; }

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.*; }

$(FLOORPLAN_TCL): $(LAYOUT_NETLIST) flow/floorplan.py
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(ASAP7_LEF)/fakeram_256x64.lef \
	        $(ASAP7_LEF)/fakeram7_256x32.lef \
	        $(ASAP7_LEF)/fakeregfile_128x64.lef \
	  --tcl $@.new --mk $(FLOORPLAN_MK).new | tee $(FLOORPLAN_DIR)/derivation.txt
	cmp -s $@.new $@ || mv $@.new $@
	cmp -s $(FLOORPLAN_MK).new $(FLOORPLAN_MK) || mv $(FLOORPLAN_MK).new $(FLOORPLAN_MK)
	rm -f $@.new $(FLOORPLAN_MK).new

layout-inputs: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_TCL)

# ============================================================================
# Stages, each saved as a database and a DEF
# ============================================================================

floorplan: layout-inputs
	$(LAYOUT_FLOW) floorplan
	$(call LAYOUT_DEF,$(LAYOUT_RESULTS)/2_floorplan.odb,$(LAYOUT_HOME)/floorplan/$(TOP).def)

place: floorplan
	$(LAYOUT_FLOW) place
	mkdir -p $(LAYOUT_HOME)/place
	$(call LAYOUT_DEF,$(LAYOUT_RESULTS)/3_place.odb,$(LAYOUT_HOME)/place/$(TOP).def)

early-def: place

cts: place
	$(LAYOUT_FLOW) cts
	mkdir -p $(LAYOUT_HOME)/cts
	$(call LAYOUT_DEF,$(LAYOUT_RESULTS)/4_cts.odb,$(LAYOUT_HOME)/cts/$(TOP).def)

route: cts
	$(LAYOUT_FLOW) route
	mkdir -p $(LAYOUT_HOME)/route
	$(call LAYOUT_DEF,$(LAYOUT_RESULTS)/5_route.odb,$(LAYOUT_HOME)/route/$(TOP).def)

final: route
	$(LAYOUT_FLOW) finish
	mkdir -p $(LAYOUT_HOME)/final
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_HOME)/final/$(TOP).def
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_HOME)/final/$(TOP).v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_HOME)/final/$(TOP).sdc

gds: final
	$(LAYOUT_FLOW) gds
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_HOME)/final/$(TOP).gds

# A script of one's own in a stage's environment, for reports:
# make layout-script SCRIPT=path/to/report.tcl
layout-script:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(SCRIPT))

# ============================================================================
# Hand-off views of the routed block
# ============================================================================

HANDOFF_DIR      = $(LAYOUT_HOME)/handoff
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift
HANDOFF_FINAL    = $(addprefix $(LAYOUT_RESULTS)/6_final.,odb v spef gds)
HANDOFF_VIEW_SDC = $(LAYOUT_WORK)/handoff/htl_views.sdc
HANDOFF_FILES    = $(addprefix $(HANDOFF_DIR)/$(TOP).,gds lef v) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

HANDOFF_SESSION = $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/handoff.tcl) HTL_HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

handoff: $(HANDOFF_FILES)

# A missing result is built by the flow; one that is present is taken as it
# stands, so 'make gds handoff' rebuilds the layout before the views.
$(HANDOFF_FINAL) &:
	$(MAKE) --no-print-directory gds

$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v): $(HANDOFF_DIR)/$(TOP).%: $(LAYOUT_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules have one corner, so each corner's SPEF is the
# same extraction under that corner's name.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(LAYOUT_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: flow/handoff.tcl $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_abstract HTL_VIEW=abstract

# Each mode's constraints as signed off, with the port references resolved
# to the registers of this layout.
$(HANDOFF_DIR)/$(TOP)_%.sdc: flow/handoff.tcl constraints/htl_%.sdc \
    $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef
	mkdir -p $(@D)
	$(HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_$* HTL_VIEW=$* HTL_VIEW_SDC=$(abspath constraints/htl_$*.sdc)

# The timing views are written from the functional constraints without
# set_driving_cell, because the parent design drives the ports with its own
# cells and write_timing_model can count the clock port's driver into every arc.
$(HANDOFF_VIEW_SDC): constraints/htl_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(TOP)_%.lib: flow/handoff.tcl flow/config.mk $(HANDOFF_VIEW_SDC) \
    $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef
	mkdir -p $(@D)
	$(HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_$* HTL_VIEW=$* HTL_VIEW_SDC=$(HANDOFF_VIEW_SDC)

# ============================================================================
# Picture of the latest DEF
# ============================================================================

PICTURE_WIDTH ?= 1200
PICTURE_DEF   ?= $(firstword $(shell ls -t $(wildcard $(foreach stage,floorplan place cts route final,$(LAYOUT_HOME)/$(stage)/$(TOP).def)) 2>/dev/null))

picture:
	QT_QPA_PLATFORM=offscreen HTL_DEF_IN=$(PICTURE_DEF) \
	  HTL_PICTURE=$(LAYOUT_HOME)/layout.png HTL_PICTURE_WIDTH=$(PICTURE_WIDTH) ASAP7_LEF=$(ASAP7_LEF) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# ============================================================================
# Floorplan and scan targets held to the placed design
# ============================================================================

LAYOUT_LEFS = $(foreach flavour,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(ASAP7_LEF)/$(macro).lef)

floorplan-check:
	python3 flow/check_floorplan.py --config flow/config.mk --lef $(LAYOUT_LEFS) \
	  --floorplan-def $(LAYOUT_HOME)/floorplan/$(TOP).def \
	  --placed-def $(LAYOUT_HOME)/place/$(TOP).def

floorplan-check-test:
	LAYOUT_HOME=$(LAYOUT_HOME) python3 tests/floorplan_check/test_bad_input.py
