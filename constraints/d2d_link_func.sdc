# ============================================================================
# d2d_link_func.sdc : link partition, mode func
# ============================================================================

set link_mode func
source constraints/d2d_link.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in mission mode, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in mission mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
