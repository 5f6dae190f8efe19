# ----------------------------------------------------------------------------
# htl.toml                        sign-off configuration of the block
# ----------------------------------------------------------------------------

include = ["signoff/htl.limits.toml", "signoff/htl_design.toml"]
design  = "design.json"
patience = 3

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/htl/synth/htl.v"
def   = "$build/htl/final/htl.def"
gds   = "$build/htl/final/htl.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/htl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/htl_shift.sdc"]
