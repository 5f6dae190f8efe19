# ----------------------------------------------------------------------------
# htl_eco1.toml                   sign-off configuration of functional ECO 1
# ----------------------------------------------------------------------------

include = ["signoff/htl_eco1.limits.toml", "signoff/htl_design.toml"]
design  = "$build/eco/design.json"
patience = 3

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

# The synthesized netlist is that of the patched RTL, so that the layout is
# proved against the RTL of the ECO.
[files]
synth = "$build/eco/build/htl/synth/htl.v"
def   = "$build/eco/final/htl.def"
gds   = "$build/eco/final/htl.gds"

# ============================================================================
# Against the release layout
# ============================================================================

# Fill is taken out and placed again around the new cells; the placement
# check does not count fill, so no cell needs an exception.
[frozen]
start  = "$build/htl/final/htl.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ============================================================================
# Size of the patch
# ============================================================================

# The patch copies 810 gates of cones (eight kept nets, of 226, 224, 79, 63,
# 48, 65, 60 and 45 gates) and adds one gate at each of 12 D pins, so at
# most 822 cells. An inverter of a register output that the layout already
# has stands for its copy. The patch adds 699 nets and loads 330 more (the
# register outputs and ports that the cones read, and the old D nets), and
# repair resizes cells in place, whose nets are routed again too. The bound
# on rerouted nets leaves about 40% for those.
[[goal]]
figure = "cells_added"
max    = 822

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1450
