# ============================================================================
# d2d_link_shift.sdc : link partition, mode shift
# ============================================================================

set link_mode shift
source constraints/d2d_link.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds every scan mux on SI and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high throughout shift.
set_case_analysis 1 [get_ports test_mode]
