# ============================================================================
# chains.tcl : d2d_link scan chains after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

# Ten chains on the core clock, about 620 flops each
stitch_scan_chains scan_in scan_out {0 1 2 3 4 5 6 7 8 9} {clk 10} "" \
    $::env(REPORTS_DIR)/scan_chains.txt
