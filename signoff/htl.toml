# ----------------------------------------------------------------------------
# htl.toml                        sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/htl.limits.toml"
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

# ============================================================================
# Macros: the kit's fake SRAMs with the project's own models
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ============================================================================
# Scan, added in the layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
