# ============================================================================
# scan.tcl : d2d_link scan flop swap after floorplan
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

swap_scan_flops scan_en
