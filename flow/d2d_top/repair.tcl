# ============================================================================
# repair.tcl : top repair after detailed routing
# ============================================================================

# Margins in ps, and in percent of the limit for slew and capacitance. The
# flow reads hold at FF with both corners loaded, a few ps below sign-off's
# one-corner reading, so a small hold margin is enough.
set ::env(REPAIR_HOLD_MARGIN)  4
set ::env(REPAIR_SETUP_MARGIN) 5
set ::env(REPAIR_SLEW_MARGIN)  5
set ::env(REPAIR_BLOCKS)       d2d_link

source $::env(FLOW_LIB)/repair_routed.tcl
