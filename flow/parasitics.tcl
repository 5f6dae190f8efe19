# ----------------------------------------------------------------------------
# parasitics.tcl                  wire estimates for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is a mix of layers at 51 ohm/um; the tree
# runs on M5 and above, so estimate it as M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
