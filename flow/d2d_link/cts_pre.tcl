# ============================================================================
# cts_pre.tcl : d2d_link hook ahead of clock tree synthesis
# ============================================================================

source $::env(FLOW_LIB)/clock.tcl

detach_sram_clocks
