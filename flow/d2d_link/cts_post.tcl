# ============================================================================
# cts_post.tcl : d2d_link hook after clock tree synthesis
# ============================================================================

attach_sram_clocks

# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LINK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
