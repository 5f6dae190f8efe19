# ----------------------------------------------------------------------------
# htl_eco3.toml                   sign-off configuration of release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/htl_eco3.limits.toml", "signoff/htl_design.toml"]
design  = "$build/eco3/design.json"
patience = 3

# The build folder can be named on the command line (-D build=FOLDER).
[vars]
build = "build"

# Release 1.3 is laid out again from the patched copy's own synthesis.
[files]
synth = "$build/eco3/build/htl/synth/htl.v"
def   = "$build/eco3/build/htl/final/htl.def"
gds   = "$build/eco3/build/htl/final/htl.gds"

# ============================================================================
# Modes, from the patched copy's constraints
# ============================================================================

[[mode]]
name = "func"
sdc  = ["$build/eco3/src/constraints/htl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/eco3/src/constraints/htl_shift.sdc"]

# ============================================================================
# Against release 1.0
# ============================================================================

# Chip integration placed the block by release 1.0's abstract, so the new
# layout keeps its outline and every pin.
[frozen]
start  = "$build/htl/final/htl.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 is laid out again from synthesis; its outline and pins are those of release 1.0, whose abstract chip integration placed."
