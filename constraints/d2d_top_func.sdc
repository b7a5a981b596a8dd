# ============================================================================
# d2d_top_func.sdc : top level, mode func
# ============================================================================

set top_mode func
source constraints/d2d_top.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in mission mode, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in mission mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
