# ============================================================================
# parasitics.tcl : wire estimates for placement and the clock tree
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um. Use the layer's figures to avoid an oversized tree.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of a level with straps there. The figures are the extraction
# rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
