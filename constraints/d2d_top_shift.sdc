# ============================================================================
# d2d_top_shift.sdc : top level, mode shift
# ============================================================================

set top_mode shift
source constraints/d2d_top.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds every scan mux on SI and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high throughout shift.
set_case_analysis 1 [get_ports test_mode]
