# ----------------------------------------------------------------------------
# config.mk                       layout flow settings of htl
# ----------------------------------------------------------------------------

HTL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HTL_ROOT := $(abspath $(HTL_FLOW)/..)

export DESIGN_NAME     = htl
export DESIGN_NICKNAME = htl
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold flavour gives taps, ties, fill and hold buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

HTL_MACROS   = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
HTL_MACRO_LEFS = $(foreach macro,$(HTL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
HTL_MACRO_LIBS = $(foreach macro,$(HTL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS  = $(HTL_MACRO_LEFS)
export ADDITIONAL_LIBS  = $(HTL_MACRO_LIBS)

# The SRAMs have one typical view, which serves both corners; the
# constraints derate it.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(HTL_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(HTL_MACRO_LIBS)

# The platform sets DONT_USE_CELLS after this file, so the list overrides it.
# DFFHQx4 has no scan twin; SDF and ICG cells come only from the scan swap
# and the RTL's clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The fake SRAMs have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Constraints
# ============================================================================

export SDC_FILE     = $(HTL_ROOT)/constraints/htl_flow.sdc
export HTL_SDC_DIR  = $(HTL_ROOT)/constraints
export HTL_FLOW_SDC = $(HTL_ROOT)/constraints/htl_flow.sdc

# Clock wires on M5 and the top supply layers' resistance, in every stage
export LAYER_PARASITICS_FILE = $(HTL_FLOW)/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline, macro slots and pin places come from floorplan.py.
export HTL_FLOORPLAN_TCL ?= $(HTL_ROOT)/build/htl/floorplan/htl_floorplan.tcl
HTL_FLOORPLAN_MK        ?= $(HTL_ROOT)/build/htl/floorplan/htl_outline.mk
-include $(HTL_FLOORPLAN_MK)

export FOOTPRINT_TCL       = $(HTL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HTL_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HTL_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HTL_FLOW)/regions.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(HTL_FLOW)/tapcell.tcl
export PDN_TCL             = $(HTL_FLOW)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(HTL_FLOW)/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Timing repair waits for POST_CTS_TCL, where port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HTL_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(HTL_FLOW)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL

# The arguments replace the flow's own, which are repeated here. Skew is
# bounded below the specification's 60 ps, since the SRAMs join the leaves
# after the tree is built.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list $(CTS_BUF_LIST) -max_skew 44

# Aims for the placement estimate after the tree, in ps. The routed slow
# corner came 21 to 23 ps below it at the latest sink (runs 008 to 013 B),
# so an aim of 393 puts the latest sink near 372 ps. The port registers are
# held within 22 ps of the latest sink in the estimate, which leaves them
# within about 24 ps of it once routed, near 348 ps. Every leaf is held
# within 50 ps of the latest sink.
export HTL_CLOCK_ENTRY_AIM    = 393
export HTL_PORT_CLOCK_WINDOW  = 22
export HTL_LEAF_CLOCK_WINDOW  = 50

export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================

# Signals and clocks stay on M1 to M7; M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_DETAIL_ROUTE_TCL = $(HTL_FLOW)/route_post.tcl

# ============================================================================
# Hooks, rerun on changed content
# ============================================================================

# The stages read copies of the hooks, and a copy is rewritten only when its
# content differs, so a checkout that leaves a hook equal reruns nothing.
HTL_HOOKS     = $(WORK_HOME)/hooks
HTL_HOOK_VARS = FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL \
                TAPCELL_TCL PDN_TCL POST_GLOBAL_PLACE_TCL PRE_CTS_TCL POST_CTS_TCL \
                POST_DETAIL_ROUTE_TCL
$(foreach name,$(HTL_HOOK_VARS),$(eval export $(name) := $(HTL_HOOKS)/$(notdir $($(name)))))

.PHONY: htl-content-check

$(HTL_HOOKS)/%.tcl: $(HTL_FLOW)/%.tcl htl-content-check
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# These settings reach every stage, so a change of their content reruns
# the layout from the floorplan.
$(HTL_HOOKS)/config.mk: $(HTL_FLOW)/config.mk htl-content-check
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# The flow tracks the floorplan, macro, tap and grid hooks itself.
HTL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

$(HTL_RESULTS)/2_1_floorplan.odb: $(HTL_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(HTL_HOOKS)/config.mk
$(HTL_RESULTS)/2_2_floorplan_macro.odb: $(HTL_FLOORPLAN_TCL) $(POST_MACRO_PLACE_TCL)
$(HTL_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(HTL_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(HTL_RESULTS)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
