# ============================================================================
# eco_repair.tcl : ECO repair after its first route
# ============================================================================

# The ECO's own repair judged estimated wires. Routed, the decoder's nets
# in the kept area read slews up to 818 ps at SS and its paths -431 ps
# (run 031), so slew, setup and hold are repaired again on the extracted
# wires. Frozen cells keep their places, so no cell is resized.
set ::env(REPAIR_HOLD_MARGIN)    2
set ::env(REPAIR_SETUP_MARGIN)   0
set ::env(REPAIR_SLEW_MARGIN)    5
set ::env(REPAIR_SETUP)          1
set ::env(REPAIR_KEEP_FOOTPRINT) 1
set ::env(REPAIR_BLOCKS)         {}

source $::env(FLOW_LIB)/repair_routed.tcl
